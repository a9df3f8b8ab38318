// Gray PAM decision of one axis

module reest_decision (
  input  logic [4:0]        bits,
  input  logic [2:0]        count,
  output logic signed [5:0] level
);

  // Unfold from the last bit: x(i-1) = sign(i-1) * (2^(n-i) - x(i))
  always_comb begin
    logic signed [6:0] x;
    logic signed [6:0] magnitude;
    x = '0;
    magnitude = '0;
    if (count != 3'd0) begin
      x = bits[count - 3'd1] ? -7'sd1 : 7'sd1;
      for (int i = 4; i >= 1; i--) begin
        if (3'(i) < count) begin
          magnitude = (7'sd1 <<< (count - 3'(i))) - x;
          x = bits[i - 1] ? -magnitude : magnitude;
        end
      end
    end
    level = 6'(x);
  end

endmodule
