// Four-state check of the tdec netlist

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real RING_PERIOD = 40.0;

  reg        clk = 1'b0;
  reg        ring_clk = 1'b0;
  reg        rst_n = 1'b1;
  reg        ring_rst_n = 1'b1;
  reg        fft_valid = 1'b0;
  reg [63:0] fft_data = 64'd0;
  reg        mac_ready = 1'b1;
  reg [7:0]  ring_in = 8'h00;
  reg        ring_in_start = 1'b0;
  reg        scan_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg [7:0]  scan_in = 8'h00;

  wire        fft_ready;
  wire        mac_valid;
  wire [31:0] mac_data;
  wire        mac_last;
  wire [7:0]  mac_status;
  wire [7:0]  ring_out;
  wire        ring_out_start;
  wire [7:0]  scan_out;

  tdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_data       (fft_data),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .mac_data       (mac_data),
    .mac_last       (mac_last),
    .mac_status     (mac_status),
    .ring_in        (ring_in),
    .ring_in_start  (ring_in_start),
    .ring_out       (ring_out),
    .ring_out_start (ring_out_start),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run the clocks, the ring clock at an odd phase to the core clock
  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #13.0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Judge the outputs at every edge of their own clock
  reg     checking = 1'b0;
  integer core_samples = 0;
  integer ring_samples = 0;
  integer unknown_samples = 0;
  integer failures = 0;

  task report_unknown(input [8*24-1:0] name, input [31:0] value);
    begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= 10)
        $display("FAIL at %0.1f ns: %0s is %0b", $realtime, name, value);
    end
  endtask

  always @(posedge clk) if (checking) begin
    core_samples = core_samples + 1;
    if (^fft_ready === 1'bx) report_unknown("fft_ready", fft_ready);
    if (^mac_valid === 1'bx) report_unknown("mac_valid", mac_valid);
    if (^mac_last === 1'bx) report_unknown("mac_last", mac_last);
    if (^mac_status === 1'bx) report_unknown("mac_status", mac_status);
    if (^scan_out[6:0] === 1'bx) report_unknown("scan_out[6:0]", scan_out[6:0]);
  end

  always @(posedge ring_clk) if (checking) begin
    ring_samples = ring_samples + 1;
    if (^ring_out_start === 1'bx) report_unknown("ring_out_start", ring_out_start);
    if (^ring_out === 1'bx) report_unknown("ring_out", ring_out);
    if (^scan_out[7] === 1'bx) report_unknown("scan_out[7]", scan_out[7]);
  end

  // Collect each frame that the node passes on
  reg [31:0] passed;
  integer    passed_bytes = 0;

  always @(posedge ring_clk) begin
    if (ring_out_start === 1'b1) begin
      passed = {24'hxxxxxx, ring_out};
      passed_bytes = 1;
    end else if (passed_bytes > 0 && passed_bytes < 4) begin
      passed[8 * passed_bytes +: 8] = ring_out;
      passed_bytes = passed_bytes + 1;
    end
  end

  // Send one ring frame and wait for it to pass
  task ring_frame(input [7:0] hop, input [7:0] command, input [7:0] data, input [7:0] response);
    integer waited;
    begin
      passed_bytes = 0;
      @(negedge ring_clk);
      ring_in = hop;
      ring_in_start = 1'b1;
      @(negedge ring_clk);
      ring_in = command;
      ring_in_start = 1'b0;
      @(negedge ring_clk);
      ring_in = data;
      @(negedge ring_clk);
      ring_in = response;
      @(negedge ring_clk);
      ring_in = 8'h00;
      waited = 0;
      while (passed_bytes < 4 && waited < 16) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
    end
  endtask

  task expect_read(input [6:0] address, input [7:0] value, input [8*12-1:0] name);
    begin
      ring_frame(8'h00, {1'b0, address}, 8'h00, 8'h00);
      if (passed === {8'h01, value, 1'b0, address, 8'hff}) begin
        $display("ring read of %0s: %h, response %h", name, passed[23:16], passed[31:24]);
      end else begin
        $display("FAIL: ring read of %0s passed on %h, expected %h", name, passed,
                 {8'h01, value, 1'b0, address, 8'hff});
        failures = failures + 1;
      end
    end
  endtask

  integer idle_cycles = 4000;
  integer cycle;

  initial begin
    if ($value$plusargs("idle_cycles=%d", idle_cycles)) begin
    end

    // Assert both resets and start judging
    #20.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("resets asserted at %0.1f ns", $realtime);
    @(posedge clk);
    checking = 1'b1;

    // Release the ring reset after 6 ring clocks and the core reset 3 clocks later
    #(6 * RING_PERIOD);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("resets released at %0.1f ns", $realtime);

    // Leave the inputs idle
    for (cycle = 1; cycle <= idle_cycles; cycle = cycle + 1) begin
      @(posedge clk);
      if (cycle % 1000 == 0)
        $display("idle cycle %0d of %0d, %0d unknown samples", cycle, idle_cycles, unknown_samples);
    end

    // Read two ring registers
    expect_read(7'h00, 8'h71, "ID");
    expect_read(7'h01, 8'h33, "ITERS");
    repeat (500) @(posedge clk);

    $display("%0d core and %0d ring clock edges judged, %0d unknown samples", core_samples, ring_samples,
             unknown_samples);
    if (unknown_samples == 0 && failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
