// Top-level smoke test

`timescale 1ns / 1ps

module top_smoke_tb #(
  parameter int CORES = 2
);

  localparam int BEATS = 1536;
  localparam int WORDS = 64;
  localparam int TIMEOUT = 40000;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        fft_valid;
  logic        fft_ready;
  logic [63:0] fft_data;
  logic        mac_valid;
  logic        mac_ready;
  logic [31:0] mac_data;
  logic        mac_last;
  logic [7:0]  mac_status;
  logic [7:0]  ring_in;
  logic        ring_in_start;
  logic [7:0]  ring_out;
  logic        ring_out_start;
  logic [7:0]  scan_out;

  tdec #(
    .CORES (CORES)
  ) u_dut (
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
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks: 120 MHz core, 25 MHz ring
  initial begin
    clk = 1'b0;
    forever #4.1665 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #20 ring_clk = ~ring_clk;
  end

  logic [63:0] beats [BEATS];
  logic [40:0] expected [WORDS];
  logic [7:0]  config_bytes [3];
  string       beats_file;
  string       words_file;
  string       config_file;

  // Write one register through the ring, as the node's own frame
  task automatic ring_write(input logic [6:0] address, input logic [7:0] value);
    logic [7:0] frame [4];
    frame[0] = 8'd0;
    frame[1] = {1'b1, address};
    frame[2] = value;
    frame[3] = 8'd0;
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in = frame[i];
      ring_in_start = i == 0;
    end
    @(negedge ring_clk);
    ring_in = 8'd0;
    ring_in_start = 1'b0;
  endtask

  logic start_beats;
  int cycle;
  int first_beat_cycle;
  int last_word_cycle;
  int beat_index;
  int word_index;
  int mismatches;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Offer every beat back to back, with the MAC always ready
  always @(posedge clk) begin
    if (rst_n) begin
      if (fft_valid && fft_ready) begin
        if (beat_index == 0) begin
          first_beat_cycle = cycle;
        end
        beat_index = beat_index + 1;
      end
      fft_valid <= start_beats && beat_index < BEATS;
      fft_data <= (beat_index < BEATS) ? beats[beat_index] : 64'd0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && mac_valid && mac_ready) begin
      if (word_index < WORDS) begin
        if ({mac_last, mac_status, mac_data} !== expected[word_index]) begin
          mismatches = mismatches + 1;
          if (mismatches <= 8) begin
            $display("word %0d: got last %0d status %02x data %08x, expected last %0d status %02x data %08x",
                     word_index, mac_last, mac_status, mac_data,
                     expected[word_index][40], expected[word_index][39:32], expected[word_index][31:0]);
          end
        end
      end
      if (mac_last) begin
        last_word_cycle = cycle;
      end
      word_index = word_index + 1;
    end
  end

  // Report the phases as they pass
  logic [3:0] previous_state;

  always @(posedge clk) begin
    previous_state <= u_dut.u_sequencer.state;
    if (rst_n && u_dut.u_sequencer.state != previous_state) begin
      $display("cycle %0d: sequencer %s", cycle, u_dut.u_sequencer.state.name());
    end
  end

  initial begin
    if (!$value$plusargs("beats=%s", beats_file)) begin
      $fatal(1, "no +beats= file");
    end
    if (!$value$plusargs("words=%s", words_file)) begin
      $fatal(1, "no +words= file");
    end
    if (!$value$plusargs("config=%s", config_file)) begin
      $fatal(1, "no +config= file");
    end
    $readmemh(config_file, config_bytes);
    $readmemh(beats_file, beats);
    $readmemh(words_file, expected);
    $display("beats %s", beats_file);
    $display("words %s", words_file);
    $display("config ITERS %02x ERASE_THR %02x EST_GAIN %02x", config_bytes[0], config_bytes[1], config_bytes[2]);

    cycle = 0;
    beat_index = 0;
    word_index = 0;
    mismatches = 0;
    first_beat_cycle = -1;
    last_word_cycle = -1;
    start_beats = 1'b0;
    fft_valid = 1'b0;
    fft_data = '0;
    mac_ready = 1'b1;
    ring_in = 8'd0;
    ring_in_start = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Hold both resets beyond their minimum length
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    wait (fft_ready === 1'b1);
    $display("cycle %0d: fft_ready after reset", cycle);

    // Program the case's configuration and let it cross to the core
    ring_write(7'h01, config_bytes[0]);
    ring_write(7'h02, config_bytes[1]);
    ring_write(7'h03, config_bytes[2]);
    repeat (40) @(posedge ring_clk);
    $display("cycle %0d: configuration written", cycle);
    start_beats = 1'b1;

    fork
      begin
        wait (word_index >= WORDS);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        $display("FAIL: time-out after %0d cycles with %0d beats and %0d words", TIMEOUT, beat_index, word_index);
        $finish;
      end
    join_any

    repeat (4) @(posedge clk);
    $display("block cycles: %0d (first beat at %0d, last word at %0d)",
             last_word_cycle - first_beat_cycle + 1, first_beat_cycle, last_word_cycle);
    if (mismatches == 0) begin
      $display("PASS: %0d words match", WORDS);
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL: %0d of %0d words differ", mismatches, WORDS);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
