// Mutant 28 equivalence harness

module harness (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic [2:0] ring_iterations_pass1,
  input  logic [2:0] ring_iterations_pass2,
  input  logic [7:0] ring_erase_threshold,
  input  logic [7:0] ring_estimator_gain,
  input  logic       ring_config_written,
  input  logic       status_send,
  input  logic [7:0] status_byte,
  input  logic [7:0] block_count
);

  // Reset synchronizers as in tdec, with scan_mode at 0 (the interface document, section Ports:
  // 0 in functional operation)
  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .scan_mode   (1'b0),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .scan_mode   (1'b0),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // Original and mutant crossings
  logic [38:0] original_out;
  logic [38:0] mutant_out;
  logic        original_valid;
  logic        mutant_valid;

  cfg_sync u_original (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_sync_rst_n),
    .scan_mode             (1'b0),
    .core_async_rst_n      (rst_n),
    .ring_iterations_pass1 (ring_iterations_pass1),
    .ring_iterations_pass2 (ring_iterations_pass2),
    .ring_erase_threshold  (ring_erase_threshold),
    .ring_estimator_gain   (ring_estimator_gain),
    .ring_config_written   (ring_config_written),
    .ring_core_ready       (original_out[38]),
    .ring_status_byte      (original_out[37:30]),
    .ring_block_count      (original_out[29:22]),
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .iterations_pass1      (original_out[21:19]),
    .iterations_pass2      (original_out[18:16]),
    .erase_threshold       (original_out[15:8]),
    .estimator_gain        (original_out[7:0]),
    .config_valid          (original_valid),
    .status_send           (status_send),
    .status_byte           (status_byte),
    .block_count           (block_count)
  );

  cfg_sync_mutant u_mutant (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_sync_rst_n),
    .scan_mode             (1'b0),
    .core_async_rst_n      (rst_n),
    .ring_iterations_pass1 (ring_iterations_pass1),
    .ring_iterations_pass2 (ring_iterations_pass2),
    .ring_erase_threshold  (ring_erase_threshold),
    .ring_estimator_gain   (ring_estimator_gain),
    .ring_config_written   (ring_config_written),
    .ring_core_ready       (mutant_out[38]),
    .ring_status_byte      (mutant_out[37:30]),
    .ring_block_count      (mutant_out[29:22]),
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .iterations_pass1      (mutant_out[21:19]),
    .iterations_pass2      (mutant_out[18:16]),
    .erase_threshold       (mutant_out[15:8]),
    .estimator_gain        (mutant_out[7:0]),
    .config_valid          (mutant_valid),
    .status_send           (status_send),
    .status_byte           (status_byte),
    .block_count           (block_count)
  );

  // Edges of the clocks, seen on the solver's step
  logic clk_last = 1'b1;
  logic ring_clk_last = 1'b1;
  logic clk_between = 1'b1;

  wire clk_rise = clk && !clk_last;
  wire ring_clk_rise = ring_clk && !ring_clk_last;

  always @($global_clock) begin
    clk_last <= clk;
    ring_clk_last <= ring_clk;
    clk_between <= ring_clk_rise ? 1'b0 : (clk_between | clk_rise);
  end

  // Rules of the interface
  always @* begin
    // Both copies leave one arbitrary state in the first step, at the start of the first core reset
    if ($initstate) begin
      assume (!rst_n);
    end
`ifndef NO_CLOCK_RULE
    // The interface document, section Ports: clk runs at 120 MHz and ring_clk at 25 MHz,
    // so clk rises at least once between two rising edges of ring_clk.
    if (ring_clk_rise) begin
      assume (clk_between);
    end
`endif
  end

  // Same outputs from the first core reset on
  always @* begin
    assert (original_valid == mutant_valid);
    assert (original_out == mutant_out);
  end

  // Reach a configuration and a status
  always @* begin
    cover (original_valid && original_out[37:30] != 8'h00);
  end

endmodule
