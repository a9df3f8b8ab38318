// Quarter-octave logarithm

module reest_log_code #(
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] value,
  output logic [4:0]       exponent,
  output logic [1:0]       fraction,
  output logic [5:0]       code
);

  // Normalize in five halving steps: a step that finds its upper part empty
  // shifts it out and leaves its exponent bit at 0
  logic [5:0][31:0] normal;

  assign normal[5] = 32'(value);

  for (genvar k = 4; k >= 0; k--) begin : g_normalize
    assign exponent[k] = normal[k + 1][31 -: (1 << k)] != '0;
    assign normal[k] = exponent[k] ? normal[k + 1] : normal[k + 1] << (1 << k);
  end

  assign fraction = normal[0][30:29];

  // Saturate at 63
  always_comb begin
    if (value == '0) begin
      code = '0;
    end else if (exponent > 5'd15) begin
      code = 6'd63;
    end else begin
      code = {exponent[3:0], fraction};
    end
  end

endmodule
