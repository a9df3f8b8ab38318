// Pair interleaver

module interleaver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] step,
  output logic [9:0] pair,
  output logic       swap
);

  logic [9:0] product;
  logic [9:0] offset;
  logic [9:0] pair_next;

  // Form 43*j modulo 1024
  assign product = (step << 5) + (step << 3) + (step << 1) + step;

  // Pick D(j mod 4) + 1
  always_comb begin
    case (step[1:0])
      2'd0:    offset = 10'd1;
      2'd1:    offset = 10'd521;
      2'd2:    offset = 10'd29;
      default: offset = 10'd529;
    endcase
  end

  assign pair_next = product + offset;

  // Register the address and the swap flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      swap <= 1'b0;
    end else begin
      pair <= pair_next;
      swap <= step[0];
    end
  end

endmodule
