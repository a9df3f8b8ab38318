// Gray PAM decision of one axis

module reest_decision (
  input  logic [4:0]        bits,
  input  logic [2:0]        count,
  output logic signed [5:0] level
);

  // The bits are the complemented Gray code of the level's index from the
  // most negative level, first bit most significant
  logic [4:0] index;
  logic [5:0] span;

  always_comb begin
    logic running;
    index = '0;
    running = 1'b0;
    for (int k = 0; k < 5; k++) begin
      if (3'(k) < count) begin
        running = running ^ !bits[k];
        index = {index[3:0], running};
      end
    end
  end

  // Map the index to x = 2 * index - (2^n - 1), 0 on an axis without bits
  assign span = (6'd1 << count) - 6'd1;
  assign level = (count == 3'd0) ? 6'sd0 : $signed({index, 1'b0} - span);

endmodule
