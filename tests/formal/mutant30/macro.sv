// Two-port extrinsic macro with an abstract array

module ext_macro (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // Words stored at the two addresses. The miter replaces the array of both copies by one free
  // value and proves that both arrays take the same writes, so the copies always hold the same
  // contents. The BIST multiplexers are left out because sram_ext ties both BIST_EN low.
  logic [31:0] a_word;
  logic [31:0] b_word;

  macro_array u_array (
    .A_MEN  (A_MEN),
    .A_WEN  (A_WEN),
    .A_ADDR (A_ADDR),
    .A_DIN  (A_DIN),
    .A_BM   (A_BM),
    .A_WORD (a_word),
    .B_MEN  (B_MEN),
    .B_WEN  (B_WEN),
    .B_ADDR (B_ADDR),
    .B_DIN  (B_DIN),
    .B_BM   (B_BM),
    .B_WORD (b_word)
  );

  // Load the output registers as the kit's behavioural model does
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        A_DOUT <= (a_word & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= a_word;
    end
  end

  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      if (B_REN) begin
        B_DOUT <= (b_word & ~B_BM) | (B_DIN & B_BM);
      end
    end else if (B_MEN && B_REN) begin
      B_DOUT <= b_word;
    end
  end

endmodule
