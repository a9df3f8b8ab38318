// Wrapper tests

`timescale 1ns/1ps

module wrappers_tb;

  localparam real CLOCK_PERIOD = 8.333;

  logic clk = 1'b0;
  logic run = 1'b0;
  int   failures = 0;
  logic collide;

  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  // Report one test
  task automatic report(input string name, input int errors, input string detail);
    if (errors == 0) begin
      $display("TEST %-12s PASS  %s", name, detail);
    end else begin
      $display("TEST %-12s FAIL  %0d errors, %s", name, errors, detail);
      failures++;
    end
  endtask

  // Single-port wrappers
  int carrier_errors;
  int carrier_reads;
  int llr_errors;
  int llr_reads;
  int metric_errors;
  int metric_reads;

  sram_single_check #(.KIND("carrier"), .ADDRESS_WIDTH(9), .DATA_WIDTH(64)) u_carrier_check (
    .clk (clk), .run (run), .errors (carrier_errors), .reads_checked (carrier_reads));
  sram_single_check #(.KIND("llr"), .ADDRESS_WIDTH(9), .DATA_WIDTH(32)) u_llr_check (
    .clk (clk), .run (run), .errors (llr_errors), .reads_checked (llr_reads));
  sram_single_check #(.KIND("metric"), .ADDRESS_WIDTH(6), .DATA_WIDTH(64)) u_metric_check (
    .clk (clk), .run (run), .errors (metric_errors), .reads_checked (metric_reads));

  // Two-port wrapper
  logic        a_request;
  logic        a_write;
  logic [8:0]  a_address;
  logic [31:0] a_write_data;
  logic [31:0] a_write_mask;
  logic [31:0] a_read_data;
  logic        b_request;
  logic        b_write;
  logic [8:0]  b_address;
  logic [31:0] b_write_data;
  logic [31:0] b_write_mask;
  logic [31:0] b_read_data;

  sram_ext u_ext (.*);

  logic [31:0] ext_memory [512];
  int          ext_errors = 0;
  int          ext_reads = 0;

  task automatic ext_test();
    logic [31:0] a_stage;
    logic [31:0] b_stage;
    logic        a_stage_valid;
    logic        b_stage_valid;
    logic [31:0] a_expected;
    logic [31:0] b_expected;
    logic        a_expected_valid;
    logic        b_expected_valid;
    logic        a_issued_request;
    logic        a_issued_write;
    logic [8:0]  a_issued_address;
    logic [31:0] a_issued_data;
    logic [31:0] a_issued_mask;
    logic        b_issued_request;
    logic        b_issued_write;
    logic [8:0]  b_issued_address;
    logic [31:0] b_issued_data;
    logic [31:0] b_issued_mask;

    a_request = 0;
    b_request = 0;
    a_write = 0;
    b_write = 0;
    a_address = 0;
    b_address = 0;
    a_write_data = 0;
    b_write_data = 0;
    a_write_mask = 0;
    b_write_mask = 0;
    a_stage_valid = 0;
    b_stage_valid = 0;
    a_expected_valid = 0;
    b_expected_valid = 0;
    a_issued_request = 0;
    b_issued_request = 0;
    a_issued_write = 0;
    b_issued_write = 0;
    a_issued_address = 0;
    b_issued_address = 0;
    a_issued_data = 0;
    b_issued_data = 0;
    a_issued_mask = 0;
    b_issued_mask = 0;

    // Fill through port A (even words) and port B (odd words)
    for (int word = 0; word < 512; word += 2) begin
      @(posedge clk);
      #1;
      ext_memory[word] = $urandom;
      ext_memory[word + 1] = $urandom;
      a_request = 1;
      a_write = 1;
      a_address = 9'(word);
      a_write_data = ext_memory[word];
      a_write_mask = '1;
      b_request = 1;
      b_write = 1;
      b_address = 9'(word + 1);
      b_write_data = ext_memory[word + 1];
      b_write_mask = '1;
    end
    @(posedge clk);
    #1;
    a_request = 0;
    b_request = 0;

    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge clk);
      #1;

      // Check both outputs
      if (a_stage_valid) begin
        a_expected = a_stage;
        a_expected_valid = 1;
        ext_reads++;
      end
      if (b_stage_valid) begin
        b_expected = b_stage;
        b_expected_valid = 1;
        ext_reads++;
      end
      if (a_expected_valid && a_read_data !== a_expected) begin
        ext_errors++;
        if (ext_errors < 10) $display("  ext A: %h, expected %h", a_read_data, a_expected);
      end
      if (b_expected_valid && b_read_data !== b_expected) begin
        ext_errors++;
        if (ext_errors < 10) $display("  ext B: %h, expected %h", b_read_data, b_expected);
      end

      // Apply the sampled accesses, reads before writes of the other port
      a_stage_valid = 0;
      b_stage_valid = 0;
      if (a_issued_request && !a_issued_write) begin
        a_stage = ext_memory[a_issued_address];
        a_stage_valid = 1;
      end
      if (b_issued_request && !b_issued_write) begin
        b_stage = ext_memory[b_issued_address];
        b_stage_valid = 1;
      end
      if (a_issued_request && a_issued_write) begin
        ext_memory[a_issued_address] = (ext_memory[a_issued_address] & ~a_issued_mask) | (a_issued_data & a_issued_mask);
      end
      if (b_issued_request && b_issued_write) begin
        ext_memory[b_issued_address] = (ext_memory[b_issued_address] & ~b_issued_mask) | (b_issued_data & b_issued_mask);
      end

      // Issue the next pair of accesses, one address apart unless both read
      a_request = ($urandom_range(0, 3) != 0);
      a_write = ($urandom_range(0, 2) == 0);
      a_address = 9'($urandom_range(0, 15));
      a_write_data = $urandom;
      a_write_mask = $urandom & $urandom;
      b_request = ($urandom_range(0, 3) != 0);
      b_write = ($urandom_range(0, 2) == 0);
      b_address = 9'($urandom_range(0, 15));
      b_write_data = $urandom;
      b_write_mask = $urandom & $urandom;
      if (a_request && b_request && (a_address == b_address) && (a_write || b_write)) begin
        b_address = a_address + 9'd1;
      end

      // Deliberate collision for the assertion check
      if (collide && cycle == 1000) begin
        $display("  driving a write on port A and a read on port B of word %0d", a_address);
        a_request = 1;
        a_write = 1;
        b_request = 1;
        b_write = 0;
        b_address = a_address;
      end

      a_issued_request = a_request;
      a_issued_write = a_write;
      a_issued_address = a_address;
      a_issued_data = a_write_data;
      a_issued_mask = a_write_mask;
      b_issued_request = b_request;
      b_issued_write = b_write;
      b_issued_address = b_address;
      b_issued_data = b_write_data;
      b_issued_mask = b_write_mask;
    end
  endtask

  // Clock gate
  logic gate_clk = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (gate_clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  int  gate_errors = 0;
  int  gate_pulses = 0;
  int  gate_expected_pulses = 0;
  real gate_last_rise = 0.0;

  // The gated clock may only change together with the free clock
  always @(gated_clk) begin
    if ($realtime != gate_last_rise && gate_clk && gated_clk) begin
      gate_errors++;
      $display("  gated clock rose at %0t outside a rising edge", $realtime);
    end
    if (gate_clk && !gated_clk && $realtime != gate_last_rise) begin
      gate_errors++;
      $display("  gated clock fell at %0t while the clock was high", $realtime);
    end
    if (gated_clk) gate_pulses++;
  end

  task automatic gate_test();
    logic enable_at_edge;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      // Low phase: change the enables at a random point
      #($urandom_range(1, 3));
      gate_enable = $urandom_range(0, 1);
      gate_test_enable = ($urandom_range(0, 5) == 0);
      #($urandom_range(1, 3) / 2.0);
      enable_at_edge = gate_enable | gate_test_enable;
      #0.5;
      gate_last_rise = $realtime;
      gate_clk = 1'b1;
      #0.01;
      if (enable_at_edge) gate_expected_pulses++;
      if (gated_clk !== enable_at_edge) begin
        gate_errors++;
        $display("  gated clock %b after a rising edge with enable %b", gated_clk, enable_at_edge);
      end

      // High phase: toggle the enables, which must not reach the output
      #1;
      gate_enable = ~gate_enable;
      #1;
      gate_test_enable = ~gate_test_enable;
      #1;
      gate_enable = ~gate_enable;
      #1;
      if (gated_clk !== enable_at_edge) begin
        gate_errors++;
        $display("  gated clock changed while the clock was high");
      end
      gate_clk = 1'b0;
      #0.01;
      if (gated_clk !== 1'b0) begin
        gate_errors++;
        $display("  gated clock high while the clock is low");
      end
    end
  endtask

  // Synchronizer and reset synchronizer
  logic sync_clk = 1'b0;
  logic sync_rst_n = 1'b0;
  logic sync_d = 1'b0;
  logic sync_q;
  logic scan_mode = 1'b0;
  logic raw_rst_n = 1'b0;
  logic reset_out_n;

  sync_2ff u_sync_dut (
    .clk   (sync_clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  reset_sync u_reset_sync (
    .clk         (sync_clk),
    .scan_mode   (scan_mode),
    .async_rst_n (raw_rst_n),
    .sync_rst_n  (reset_out_n)
  );

  int sync_errors = 0;
  int reset_errors = 0;

  task automatic sync_edge();
    #5;
    sync_clk = 1'b1;
    #5;
    sync_clk = 1'b0;
  endtask

  task automatic sync_test();
    logic [1:0] history;
    sync_rst_n = 1'b0;
    sync_edge();
    if (sync_q !== 1'b0) sync_errors++;
    sync_rst_n = 1'b1;
    history = 2'b00;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      #2;
      sync_d = $urandom_range(0, 1);
      #2;
      #1;
      sync_clk = 1'b1;
      history = {history[0], sync_d};
      #0.01;
      if (sync_q !== history[1]) begin
        sync_errors++;
        if (sync_errors < 10) $display("  sync q %b, expected %b", sync_q, history[1]);
      end
      #5;
      sync_clk = 1'b0;

      // Asynchronous clear now and then
      if (cycle % 97 == 50) begin
        #1;
        sync_rst_n = 1'b0;
        #0.01;
        if (sync_q !== 1'b0) sync_errors++;
        history = 2'b00;
        #1;
        sync_rst_n = 1'b1;
      end
    end
  endtask

  task automatic reset_test();
    int edges;
    for (int trial = 0; trial < 200; trial++) begin
      scan_mode = (trial % 4 == 3);

      // Assertion at a random time, without a clock edge
      #($urandom_range(1, 40) / 10.0);
      raw_rst_n = 1'b0;
      #0.01;
      if (reset_out_n !== 1'b0) begin
        reset_errors++;
        $display("  reset output %b right after assertion", reset_out_n);
      end
      sync_edge();
      sync_edge();
      sync_edge();

      // Release at a random time and count edges until the output follows
      #($urandom_range(1, 40) / 10.0);
      raw_rst_n = 1'b1;
      #0.01;
      if (scan_mode) begin
        if (reset_out_n !== 1'b1) begin
          reset_errors++;
          $display("  reset output not bypassed in scan mode");
        end
      end else begin
        edges = 0;
        while (reset_out_n !== 1'b1 && edges < 5) begin
          sync_edge();
          edges++;
        end
        if (edges != 2) begin
          reset_errors++;
          $display("  reset released after %0d edges", edges);
        end
      end
      sync_edge();
    end
  endtask

  initial begin
    if (!$value$plusargs("collide=%d", collide)) collide = 1'b0;
    $display("wrappers_tb: SRAM wrappers, clock gate, synchronizers");
    if (collide) $display("  a port collision is driven at cycle 1000 and must stop the run");

    // Memory wrappers run in parallel
    run = 1'b1;
    ext_test();
    repeat (20) @(posedge clk);
    report("sram_carrier", carrier_errors, $sformatf("%0d reads checked", carrier_reads));
    report("sram_llr", llr_errors, $sformatf("%0d reads checked", llr_reads));
    report("sram_metric", metric_errors, $sformatf("%0d reads checked", metric_reads));
    report("sram_ext", ext_errors, $sformatf("%0d reads checked on two ports", ext_reads));
    if (carrier_reads < 1000 || llr_reads < 1000 || metric_reads < 1000 || ext_reads < 2000) begin
      report("sram_reads", 1, "too few reads were checked");
    end

    gate_test();
    report("clock_gate", gate_errors, $sformatf("%0d of %0d expected pulses", gate_pulses, gate_expected_pulses));
    if (gate_pulses != gate_expected_pulses) report("gate_count", 1, "pulse count differs");

    sync_test();
    report("sync_2ff", sync_errors, "2000 samples");
    reset_test();
    report("reset_sync", reset_errors, "200 assertions and releases");

    if (failures == 0) begin
      $display("wrappers_tb PASS");
    end else begin
      $display("wrappers_tb FAIL (%0d tests)", failures);
    end
    $finish;
  end

endmodule
