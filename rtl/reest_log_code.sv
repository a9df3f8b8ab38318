// Quarter-octave logarithm

module reest_log_code #(
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] value,
  output logic [4:0]       exponent,
  output logic [1:0]       fraction,
  output logic [5:0]       code
);

  logic [WIDTH+1:0] padded;

  assign padded = {value, 2'b00};

  // Find the leading one and the two bits below it
  always_comb begin
    exponent = '0;
    fraction = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        exponent = 5'(i);
        fraction = padded[i + 1 -: 2];
      end
    end
  end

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
