// Metric RAM

module sram_metric (
  input  logic        clk,
  input  logic        request,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;

  // Drop the read enable on a write, so the output keeps the last read word
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_BM        (write_mask),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Register the macro output
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
