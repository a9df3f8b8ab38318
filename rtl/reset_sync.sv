// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic released;

  // Assert at once, release after two clock edges
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (async_rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Bypass in test mode
  assign sync_rst_n = scan_mode ? async_rst_n : released;

endmodule
