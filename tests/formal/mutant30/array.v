// Port list of the abstract macro array that the harness cuts

(* blackbox *)
module macro_array (
  input         A_MEN,
  input         A_WEN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input  [31:0] A_BM,
  output [31:0] A_WORD,
  input         B_MEN,
  input         B_WEN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input  [31:0] B_BM,
  output [31:0] B_WORD
);
endmodule
