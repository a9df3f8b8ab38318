// Extrinsic bank

module sram_ext (
  input  logic        clk,

  input  logic        a_request,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_write_mask,
  output logic [31:0] a_read_data,

  input  logic        b_request,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  input  logic [31:0] b_write_mask,
  output logic [31:0] b_read_data
);

  logic [31:0] macro_a_read_data;
  logic [31:0] macro_b_read_data;

  // Drop the read enables on a write, so each output keeps its last read word
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_request),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_BM        (a_write_mask),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_read_data),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_request),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_BM        (b_write_mask),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_read_data),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Register the macro outputs
  always_ff @(posedge clk) begin
    a_read_data <= macro_a_read_data;
    b_read_data <= macro_b_read_data;
  end

  // Check for port collisions, which the macro does not resolve
  always @(posedge clk) begin
    port_collision: assert (!(a_request && b_request && (a_address == b_address) && (a_write || b_write)));
  end

endmodule
