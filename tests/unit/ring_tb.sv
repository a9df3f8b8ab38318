// Ring node and crossing tests

`timescale 1ns/1ps

module ring_tb;

  localparam real CORE_PERIOD = 8.334;
  localparam real RING_PERIOD = 40.0;
  localparam real CORE_RESET_MIN = 4 * CORE_PERIOD;
  localparam real RING_RESET_MIN = 4 * RING_PERIOD;

  // A held word may change this long after a capture edge, the crossing delay budget
  localparam real CROSSING_MARGIN = 8.0;

  localparam logic [6:0] ID        = 7'h00;
  localparam logic [6:0] ITERS     = 7'h01;
  localparam logic [6:0] ERASE_THR = 7'h02;
  localparam logic [6:0] EST_GAIN  = 7'h03;
  localparam logic [6:0] STATUS    = 7'h04;
  localparam logic [6:0] BLOCKS    = 7'h05;

  // Clocks, with a random phase between them
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   seed = 1;

  initial begin
    if ($value$plusargs("verilator+seed+%d", seed)) begin
    end
    #($urandom_range(0, 40000) / 1000.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Resets and their synchronizers, as in the block
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n_sync;
  logic ring_rst_n_sync;

  reset_sync u_core_reset (
    .clk         (clk),
    .scan_mode   (1'b0),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n_sync)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .scan_mode   (1'b0),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_rst_n_sync)
  );

  // Ring node and crossings
  logic [7:0] ring_in = 8'h00;
  logic       ring_in_start = 1'b0;
  logic [7:0] ring_out;
  logic       ring_out_start;
  logic [2:0] ring_iterations_pass1;
  logic [2:0] ring_iterations_pass2;
  logic [7:0] ring_erase_threshold;
  logic [7:0] ring_estimator_gain;
  logic       ring_config_written;
  logic       ring_core_ready;
  logic [7:0] ring_status_byte;
  logic [7:0] ring_block_count;
  logic [2:0] iterations_pass1;
  logic [2:0] iterations_pass2;
  logic [7:0] erase_threshold;
  logic [7:0] estimator_gain;
  logic       config_valid;
  logic       status_send = 1'b0;
  logic [7:0] status_byte = 8'h00;
  logic [7:0] block_count = 8'h00;

  ring_node u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n_sync),
    .ring_in          (ring_in),
    .ring_in_start    (ring_in_start),
    .ring_out         (ring_out),
    .ring_out_start   (ring_out_start),
    .iterations_pass1 (ring_iterations_pass1),
    .iterations_pass2 (ring_iterations_pass2),
    .erase_threshold  (ring_erase_threshold),
    .estimator_gain   (ring_estimator_gain),
    .config_written   (ring_config_written),
    .core_ready       (ring_core_ready),
    .status_byte      (ring_status_byte),
    .block_count      (ring_block_count)
  );

  cfg_sync u_cfg_sync (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n_sync),
    .scan_mode             (1'b0),
    .core_async_rst_n      (rst_n),
    .ring_iterations_pass1 (ring_iterations_pass1),
    .ring_iterations_pass2 (ring_iterations_pass2),
    .ring_erase_threshold  (ring_erase_threshold),
    .ring_estimator_gain   (ring_estimator_gain),
    .ring_config_written   (ring_config_written),
    .ring_core_ready       (ring_core_ready),
    .ring_status_byte      (ring_status_byte),
    .ring_block_count      (ring_block_count),
    .clk                   (clk),
    .rst_n                 (core_rst_n_sync),
    .iterations_pass1      (iterations_pass1),
    .iterations_pass2      (iterations_pass2),
    .erase_threshold       (erase_threshold),
    .estimator_gain        (estimator_gain),
    .config_valid          (config_valid),
    .status_send           (status_send),
    .status_byte           (status_byte),
    .block_count           (block_count)
  );

  // Error counting
  int errors = 0;
  int total_failures = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 12) $display("  ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_test(input string name, input string detail);
    if (errors == 0) begin
      $display("TEST %-22s PASS  %s", name, detail);
    end else begin
      $display("TEST %-22s FAIL  %0d errors  %s", name, errors, detail);
      total_failures++;
    end
    errors = 0;
  endfunction

  // Reference model of the ring node, from the interface document
  logic [7:0] model_iters = 8'h33;
  logic [7:0] model_threshold = 8'h0C;
  logic [7:0] model_gain = 8'h80;
  int         model_position = 0;
  logic       model_taken = 1'b0;
  logic       model_write = 1'b0;
  logic [6:0] model_address = 7'h00;
  logic       model_answered = 1'b0;
  logic       model_error = 1'b0;
  logic [7:0] model_data = 8'h00;
  logic [7:0] model_out;
  logic       model_out_start;
  int         bytes_checked = 0;

  function automatic logic [21:0] model_config();
    return {model_iters[6:4], model_iters[2:0], model_threshold, model_gain};
  endfunction

  function automatic void model_step(input logic [7:0] value, input logic start, input logic in_reset,
                                     input logic core_ready, input logic [7:0] status, input logic [7:0] blocks);
    logic known;
    logic core_register;
    logic read_only;
    logic [7:0] register_value;
    model_out = value;
    model_out_start = start;
    if (in_reset) begin
      model_iters = 8'h33;
      model_threshold = 8'h0C;
      model_gain = 8'h80;
      model_position = 0;
      model_out = 8'h00;
      model_out_start = 1'b0;
      return;
    end
    if (start) begin
      model_out = value - 8'd1;
      model_taken = (value == 8'd0);
      model_position = 1;
      return;
    end
    case (model_position)
      1: begin
        model_write = value[7];
        model_address = value[6:0];
        model_position = 2;
      end
      2: begin
        known = model_address <= 7'd5;
        core_register = (model_address == STATUS) || (model_address == BLOCKS);
        read_only = (model_address == ID) || core_register;
        model_answered = model_taken && !(core_register && !core_ready);
        model_error = !known || (model_write && read_only);
        case (model_address)
          ID: register_value = 8'h71;
          ITERS: register_value = model_iters;
          ERASE_THR: register_value = model_threshold;
          EST_GAIN: register_value = model_gain;
          STATUS: register_value = status;
          default: register_value = blocks;
        endcase
        if (model_answered && !model_write && known) model_out = register_value;
        model_data = value;
        model_position = 3;
      end
      3: begin
        if (model_answered) model_out = model_error ? 8'h02 : 8'h01;
        if (model_answered && model_write && !model_error) begin
          case (model_address)
            ITERS: model_iters = model_data & 8'h77;
            ERASE_THR: model_threshold = model_data;
            default: model_gain = model_data;
          endcase
        end
        model_position = 0;
      end
      default: begin
        model_position = 0;
      end
    endcase
  endfunction

  // Configuration values the ring has held, in order
  logic [21:0] config_history [$];
  int          config_index = 0;

  // Check every byte one ring clock later against the model
  always @(posedge ring_clk) begin
    logic [21:0] previous;
    previous = model_config();
    model_step(ring_in, ring_in_start, !ring_rst_n_sync, ring_core_ready, ring_status_byte, ring_block_count);
    if (model_config() != previous) config_history.push_back(model_config());
    #0.5;
    if (!ring_rst_n_sync) begin
      previous = model_config();
      model_step(ring_in, ring_in_start, 1'b1, ring_core_ready, ring_status_byte, ring_block_count);
      if (model_config() != previous) config_history.push_back(model_config());
    end
    bytes_checked++;
    if (ring_out !== model_out || ring_out_start !== model_out_start) begin
      fail($sformatf("ring_out %h start %b, model %h start %b", ring_out, ring_out_start, model_out, model_out_start));
    end
    if ({ring_iterations_pass2, ring_iterations_pass1, ring_erase_threshold, ring_estimator_gain} !== model_config()) begin
      fail("ring registers differ from the model");
    end
    if (!ring_rst_n_sync && (ring_out !== 8'h00 || ring_out_start !== 1'b0)) begin
      fail("ring output not quiet during the ring reset");
    end
  end

  always @(negedge ring_rst_n) begin
    #0.1;
    if (ring_out !== 8'h00 || ring_out_start !== 1'b0) fail("ring output not quiet right after the reset asserted");
  end

  // Ring drivers
  real last_ring_edge = 0.0;
  int  ring_reset_count = 0;

  always @(negedge ring_rst_n) begin
    ring_reset_count++;
  end

  task automatic drive(input logic [7:0] value, input logic start);
    @(posedge ring_clk);
    last_ring_edge = $realtime;
    #1;
    ring_in = value;
    ring_in_start = start;
  endtask

  task automatic idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive(8'($urandom), 1'b0);
    end
  endtask

  // Send one frame and collect the four bytes that leave the node
  real  byte2_edge = 0.0;
  logic request_at_byte2 = 1'b0;
  logic frame_reset = 1'b0;

  task automatic frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data,
                       input logic [7:0] response, output logic [31:0] out, output logic out_start);
    int resets;
    resets = ring_reset_count;
    drive(hop, 1'b1);
    drive(command, 1'b0);
    out[7:0] = ring_out;
    out_start = ring_out_start;
    drive(data, 1'b0);
    out[15:8] = ring_out;
    if (ring_out_start) out_start = 1'b0;
    drive(response, 1'b0);
    byte2_edge = last_ring_edge;
    request_at_byte2 = u_cfg_sync.config_request;
    out[23:16] = ring_out;
    if (ring_out_start) out_start = 1'b0;
    drive(8'($urandom), 1'b0);
    out[31:24] = ring_out;
    if (ring_out_start) out_start = 1'b0;
    frame_reset = (resets != ring_reset_count) || !ring_rst_n_sync;
  endtask

  task automatic read_register(input logic [6:0] address, output logic [7:0] value, output logic [7:0] response);
    logic [31:0] out;
    logic        out_start;
    logic [7:0]  data;
    logic [7:0]  filler;
    data = 8'($urandom);
    filler = 8'($urandom_range(3, 255));
    frame(8'h00, {1'b0, address}, data, filler, out, out_start);
    value = out[23:16];
    response = out[31:24];
    if (frame_reset) return;
    if (out[7:0] !== 8'hFF || !out_start) fail($sformatf("read frame left with hop %h start %b", out[7:0], out_start));
    if (out[15:8] !== {1'b0, address}) fail("read frame command byte changed");
    if (response == filler) response = 8'h00;
    if (response == 8'h00 && value !== data) fail("unanswered read changed the data byte");
  endtask

  task automatic write_register(input logic [6:0] address, input logic [7:0] value, output logic [7:0] response);
    logic [31:0] out;
    logic        out_start;
    logic [7:0]  filler;
    filler = 8'($urandom_range(3, 255));
    frame(8'h00, {1'b1, address}, value, filler, out, out_start);
    response = out[31:24];
    if (frame_reset) return;
    if (out[23:16] !== value) fail("write frame data byte changed");
    if (response == filler) response = 8'h00;
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [7:0] expected, input string name);
    logic [7:0] value;
    logic [7:0] response;
    read_register(address, value, response);
    if (response !== 8'h01) fail($sformatf("read of %s answered %h", name, response));
    if (value !== expected) fail($sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  task automatic expect_write(input logic [6:0] address, input logic [7:0] value, input logic [7:0] expected_response, input string name);
    logic [7:0] response;
    write_register(address, value, response);
    if (response !== expected_response) fail($sformatf("write of %s answered %h, expected %h", name, response, expected_response));
  endtask

  // Sequencer stand-in: status values the core was asked to send, in order
  logic [15:0] status_history [$];
  int          status_index = 0;
  int          status_reset_index = 0;
  int          status_next_index = 0;
  int          sequencer_blocks = 0;
  logic        ring_reset_since_send = 1'b0;
  logic        expect_core_ready_fall = 1'b0;
  real         status_send_edge = 0.0;

  task automatic send_status(input logic [7:0] value);
    @(posedge clk);
    #0.5;
    if (!(rst_n && core_rst_n_sync && config_valid)) return;
    sequencer_blocks = (sequencer_blocks + 1) % 256;
    status_byte = value;
    block_count = 8'(sequencer_blocks);
    status_send = 1'b1;
    @(posedge clk);
    status_send_edge = $realtime;
    #0.5;
    status_send = 1'b0;
  endtask

  // Reset drivers
  real first_reset_time = -1.0;

  task automatic core_reset(input real length);
    if (first_reset_time < 0.0) first_reset_time = $realtime;
    rst_n = 1'b0;
    sequencer_blocks = 0;
    status_send = 1'b0;
    status_history.push_back(16'h0000);
    status_reset_index = status_history.size() - 1;
    status_next_index = status_reset_index;
    ring_reset_since_send = 1'b0;
    expect_core_ready_fall = 1'b1;
    if (config_index < config_history.size() - 1) config_index = config_history.size() - 1;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length);
    if (first_reset_time < 0.0) first_reset_time = $realtime;
    ring_rst_n = 1'b0;
    ring_reset_since_send = 1'b1;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  // Resets of a sweep trial: which is 0 for the ring, 1 for the core, 2 for both
  task automatic apply_resets(input real delay, input int which, input real core_offset,
                              input real ring_length, input real core_length);
    #(delay);
    fork
      if (which != 1) ring_reset(ring_length);
      if (which != 0) begin
        #(core_offset + 60.0);
        core_reset(core_length);
      end
    join
  endtask

  // Configuration crossing monitors
  logic [21:0] config_serial_value [$];
  real         config_load_times [$];
  int          config_captured_serial = -1;
  logic        core_reset_since_capture = 1'b1;
  real         config_hold_change = -1.0e9;
  real         config_capture_time = -1.0e9;
  logic [21:0] config_seen = 22'h0;
  logic        config_seen_valid = 1'b0;
  logic        config_valid_before = 1'b0;
  int          config_captures = 0;

  always @(posedge ring_clk) begin
    if (u_cfg_sync.config_load) begin
      config_serial_value.push_back({ring_iterations_pass2, ring_iterations_pass1, ring_erase_threshold, ring_estimator_gain});
      config_load_times.push_back($realtime);
    end
  end

  always @(u_cfg_sync.config_hold) begin
    config_hold_change = $realtime;
    if ($realtime - config_capture_time < CROSSING_MARGIN) begin
      fail($sformatf("held configuration changed %0.3f ns after a capture", $realtime - config_capture_time));
    end
  end

  always @(negedge rst_n) begin
    core_reset_since_capture = 1'b1;
    #0.1;
    if (config_valid) fail("config_valid still high right after the core reset asserted");
  end

  always @(posedge clk) begin
    logic        capture;
    int          serial;
    logic [21:0] value;
    int          found;
    capture = u_cfg_sync.config_capture;
    serial = config_serial_value.size() - 1;

    // The held word must have been stable for a core clock
    if (capture) begin
      config_captures++;
      if ($realtime - config_hold_change < CORE_PERIOD) begin
        fail($sformatf("configuration captured %0.3f ns after the held word changed", $realtime - config_hold_change));
      end
      config_capture_time = $realtime;
      if (serial == config_captured_serial && !core_reset_since_capture) begin
        fail($sformatf("configuration transfer %0d captured twice", serial));
      end
      config_captured_serial = serial;
      core_reset_since_capture = 1'b0;
    end
    #0.2;
    value = {iterations_pass2, iterations_pass1, erase_threshold, estimator_gain};

    // A capture gives exactly the loaded word
    if (capture && core_rst_n_sync && serial >= 0 && value !== config_serial_value[serial]) begin
      fail($sformatf("core took %h, transfer %0d held %h", value, serial, config_serial_value[serial]));
    end

    // Validity follows the reset and the transfers only
    if (!core_rst_n_sync && config_valid) fail("config_valid high while the core is in reset");
    if (config_valid && !config_valid_before && !capture) fail("config_valid rose without a transfer");
    if (!config_valid && config_valid_before && core_rst_n_sync && rst_n) fail("config_valid fell without a reset");
    config_valid_before = config_valid;

    // Every value the core sees is a whole ring value, never an older one
    if (!config_valid) begin
      config_seen_valid = 1'b0;
    end else if (!config_seen_valid || value !== config_seen) begin
      found = -1;
      for (int index = config_index; index < config_history.size(); index++) begin
        if (config_history[index] == value) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("core sees configuration %h, which is not a current or later ring value", value));
      end else begin
        config_index = found;
      end
      config_seen = value;
      config_seen_valid = 1'b1;
    end
  end

  // Status crossing monitors
  logic [15:0] status_serial_value [$];
  real         status_load_times [$];
  int          status_captured_serial = -1;
  logic        ring_reset_since_capture = 1'b1;
  real         status_hold_change = -1.0e9;
  real         status_capture_time = -1.0e9;
  logic [15:0] status_seen = 16'h0;
  logic        core_ready_before = 1'b0;

  int          status_serial_index [$];

  // Record each load with the history entry it carries, then each send
  always @(posedge clk) begin
    if (u_cfg_sync.status_load) begin
      status_serial_value.push_back(u_cfg_sync.status_next);
      status_serial_index.push_back(status_next_index);
      status_load_times.push_back($realtime);
      if (u_cfg_sync.status_next !== status_history[status_next_index]) fail("status load differs from the value sent");
    end
    if (status_send && core_rst_n_sync) begin
      status_history.push_back({block_count, status_byte});
      status_next_index = status_history.size() - 1;
      ring_reset_since_send = 1'b0;
    end
  end

  always @(u_cfg_sync.status_hold) begin
    status_hold_change = $realtime;
    if ($realtime - status_capture_time < CROSSING_MARGIN) begin
      fail($sformatf("held status changed %0.3f ns after a capture", $realtime - status_capture_time));
    end
  end

  always @(negedge ring_rst_n) begin
    ring_reset_since_capture = 1'b1;
  end

  always @(posedge ring_clk) begin
    logic        capture;
    int          serial;
    logic [15:0] value;
    int          found;
    capture = u_cfg_sync.status_capture;
    serial = status_serial_value.size() - 1;
    if (capture) begin
      if ($realtime - status_hold_change < RING_PERIOD) begin
        fail($sformatf("status captured %0.3f ns after the held word changed", $realtime - status_hold_change));
      end
      status_capture_time = $realtime;
      if (serial == status_captured_serial && !ring_reset_since_capture) begin
        fail($sformatf("status transfer %0d captured twice", serial));
      end
      status_captured_serial = serial;
      ring_reset_since_capture = 1'b0;
    end
    #0.5;
    value = {ring_block_count, ring_status_byte};
    if (capture && ring_rst_n_sync && serial >= 0 && value !== status_serial_value[serial]) begin
      fail($sformatf("ring took status %h, transfer %0d held %h", value, serial, status_serial_value[serial]));
    end

    // Every status the ring shows is its reset value or a whole sent value, in order
    if (!ring_rst_n_sync) begin
      if (value !== 16'h0000) fail("ring status not at its reset value during the ring reset");
      status_seen = 16'h0000;
    end else if (capture) begin
      if (status_serial_index[serial] < status_index) begin
        fail($sformatf("ring took status %h, older than one it showed", value));
      end
      status_index = status_serial_index[serial];
      status_seen = value;
    end else if (value !== status_seen) begin
      fail("ring status changed without a transfer");
    end

    // Core registers come back only with the status sent after a core reset
    if (!ring_core_ready) expect_core_ready_fall = 1'b0;
    if (ring_core_ready && !core_ready_before && status_index < status_reset_index) begin
      fail("core registers answered before the status of the core reset arrived");
    end
    core_ready_before = ring_core_ready;
  end

  // Wait until both crossings are idle and agree with the model
  task automatic settle(input string where);
    int  quiet;
    real start;
    logic agree;
    start = $realtime;
    quiet = 0;
    while (quiet < 12) begin
      @(posedge ring_clk);
      #1;
      agree = rst_n && ring_rst_n && core_rst_n_sync && ring_rst_n_sync && config_valid && ring_core_ready;
      agree = agree && ({iterations_pass2, iterations_pass1, erase_threshold, estimator_gain} == model_config());
      agree = agree && (({ring_block_count, ring_status_byte} == status_history[status_history.size() - 1]) ||
                        (ring_reset_since_send && {ring_block_count, ring_status_byte} == 16'h0000));
      agree = agree && !u_cfg_sync.config_request && !u_cfg_sync.config_acknowledge && !u_cfg_sync.config_pending;
      agree = agree && !u_cfg_sync.status_request && !u_cfg_sync.status_acknowledge && !u_cfg_sync.status_pending;
      quiet = agree ? quiet + 1 : 0;
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: crossings did not settle (valid %b, core %h, ring %h, ready %b, status %h, expected %h)", where,
                       config_valid, {iterations_pass2, iterations_pass1, erase_threshold, estimator_gain}, model_config(),
                       ring_core_ready, {ring_block_count, ring_status_byte}, status_history[status_history.size() - 1]));
        return;
      end
    end
    if (expect_core_ready_fall) fail($sformatf("%s: core registers stayed answered through a core reset", where));
  endtask

  // Tests
  task automatic test_registers();
    logic [7:0] value;
    logic [7:0] response;
    logic [7:0] threshold;
    logic [7:0] gain;
    settle("registers start");
    expect_read(ID, 8'h71, "ID");
    expect_read(ITERS, 8'h33, "ITERS");
    expect_read(ERASE_THR, 8'h0C, "ERASE_THR");
    expect_read(EST_GAIN, 8'h80, "EST_GAIN");
    expect_read(STATUS, 8'h00, "STATUS");
    expect_read(BLOCKS, 8'h00, "BLOCKS");

    // Writable registers
    expect_write(ITERS, 8'hFF, 8'h01, "ITERS");
    expect_read(ITERS, 8'h77, "ITERS");
    expect_write(ITERS, 8'h05, 8'h01, "ITERS");
    expect_read(ITERS, 8'h05, "ITERS");
    threshold = 8'($urandom);
    gain = 8'($urandom);
    expect_write(ERASE_THR, threshold, 8'h01, "ERASE_THR");
    expect_write(EST_GAIN, gain, 8'h01, "EST_GAIN");
    expect_read(ERASE_THR, threshold, "ERASE_THR");
    expect_read(EST_GAIN, gain, "EST_GAIN");

    // Read-only registers refuse writes and keep their values
    expect_write(ID, 8'h00, 8'h02, "ID");
    expect_write(STATUS, 8'h5A, 8'h02, "STATUS");
    expect_write(BLOCKS, 8'hA5, 8'h02, "BLOCKS");
    expect_read(ID, 8'h71, "ID");
    expect_read(STATUS, 8'h00, "STATUS");
    expect_read(BLOCKS, 8'h00, "BLOCKS");

    // Unknown addresses
    for (int address = 6; address < 128; address += 11) begin
      read_register(7'(address), value, response);
      if (response !== 8'h02) fail($sformatf("read of address %h answered %h", address, response));
      expect_write(7'(address), 8'($urandom), 8'h02, "unknown");
    end
    expect_read(ERASE_THR, threshold, "ERASE_THR");
    expect_read(EST_GAIN, gain, "EST_GAIN");

    // Status and block count from the core
    for (int block = 0; block < 3; block++) begin
      logic [7:0] status;
      status = 8'($urandom);
      send_status(status);
      settle("registers status");
      expect_read(STATUS, status, "STATUS");
      expect_read(BLOCKS, block_count, "BLOCKS");
    end
    settle("registers end");
    finish_test("registers", "reads, writes, read-only and unknown addresses");
  endtask

  task automatic test_hops();
    logic [31:0] out;
    logic        out_start;
    logic [7:0]  hops [5] = '{8'h01, 8'h02, 8'h7F, 8'h80, 8'hFF};
    logic [7:0]  previous;
    previous = model_threshold;
    foreach (hops[index]) begin
      logic [7:0] data;
      logic [7:0] filler;
      data = 8'($urandom);
      filler = 8'($urandom);
      frame(hops[index], {1'b1, ERASE_THR}, data, filler, out, out_start);
      if (out[7:0] !== hops[index] - 8'd1 || !out_start) fail($sformatf("hop %h left as %h", hops[index], out[7:0]));
      if (out[15:8] !== {1'b1, ERASE_THR} || out[23:16] !== data || out[31:24] !== filler) begin
        fail($sformatf("frame with hop %h was changed", hops[index]));
      end
      frame(hops[index], {1'b0, ID}, data, filler, out, out_start);
      if (out[23:16] !== data || out[31:24] !== filler) fail($sformatf("read with hop %h was answered", hops[index]));
    end
    expect_read(ERASE_THR, previous, "ERASE_THR after frames for other nodes");
    frame(8'h00, {1'b0, ID}, 8'h00, 8'h00, out, out_start);
    if (out[7:0] !== 8'hFF) fail("hop 0 not passed on as FF");
    finish_test("hops", "counts 01 02 7F 80 FF passed on less one, 00 taken");
  endtask

  task automatic test_pass_through();
    logic [31:0] out;
    logic        out_start;
    int          checked_before;
    checked_before = bytes_checked;

    // Bytes without a frame start
    for (int cycle = 0; cycle < 300; cycle++) begin
      drive(8'($urandom), 1'b0);
      if (cycle > 0 && ring_out_start) fail("start marker without a frame");
    end

    // A start marker in the middle of a frame begins a new one
    drive(8'h00, 1'b1);
    drive({1'b0, ITERS}, 1'b0);
    drive(8'h00, 1'b1);
    if (ring_out !== {1'b0, ITERS}) fail("command byte of the cut frame changed");
    drive({1'b0, ID}, 1'b0);
    if (ring_out !== 8'hFF || !ring_out_start) fail("restarted frame not marked");
    drive(8'h3C, 1'b0);
    drive(8'h3D, 1'b0);
    if (ring_out !== 8'h71) fail("restarted frame not answered with the ID");
    drive(8'h3E, 1'b0);
    if (ring_out !== 8'h01) fail("restarted frame response");
    drive(8'h3F, 1'b0);
    if (ring_out !== 8'h3E) fail("byte after the frame changed");

    // Back-to-back frames and random traffic, checked byte by byte by the model
    for (int count = 0; count < 400; count++) begin
      logic [7:0] hop;
      logic [7:0] command;
      hop = ($urandom_range(0, 2) == 0) ? 8'($urandom) : 8'h00;
      command = {1'($urandom_range(0, 3) == 0), 7'($urandom_range(0, 8))};
      if (command[7] && command[6:0] == ITERS) command = {1'b0, ITERS};
      frame(hop, command, 8'($urandom), 8'($urandom), out, out_start);
      if ($urandom_range(0, 3) == 0) idle($urandom_range(1, 3));
    end
    settle("pass-through");
    finish_test("pass_through", $sformatf("%0d bytes compared with the model", bytes_checked - checked_before));
  endtask

  task automatic test_config_latency();
    real worst;
    real latency;
    logic [21:0] target;
    worst = 0.0;
    for (int trial = 0; trial < 40; trial++) begin
      logic [7:0] value;
      logic [7:0] response;
      int which;
      real start;
      which = $urandom_range(1, 3);
      value = 8'($urandom);
      write_register(7'(which), value, response);
      if (response !== 8'h01) fail("configuration write not answered");
      start = byte2_edge;
      target = model_config();
      while ({iterations_pass2, iterations_pass1, erase_threshold, estimator_gain} !== target && $realtime - start < 2000.0) begin
        @(posedge clk);
        #0.2;
      end
      latency = $realtime - 0.2 - start;
      if (latency > worst) worst = latency;
      if (!config_valid) fail("config_valid low after a write");
      idle($urandom_range(0, 12));
    end
    if (worst > 12 * RING_PERIOD + 6 * CORE_PERIOD) fail($sformatf("configuration took %0.1f ns", worst));
    settle("config latency");
    finish_test("config_reaches_core", $sformatf("worst %0.1f ns from byte 2 (%0.1f ring clocks), bound %0.1f ns",
                                                worst, worst / RING_PERIOD, 12 * RING_PERIOD + 6 * CORE_PERIOD));
  endtask

  task automatic test_status_latency();
    real worst;
    real latency;
    worst = 0.0;
    for (int trial = 0; trial < 30; trial++) begin
      send_status(8'($urandom));
      while ({ring_block_count, ring_status_byte} !== status_history[status_history.size() - 1] &&
             $realtime - status_send_edge < 2000.0) begin
        @(posedge ring_clk);
        #0.5;
      end
      latency = $realtime - 0.5 - status_send_edge;
      if (latency > worst) worst = latency;
      repeat ($urandom_range(20, 60)) @(posedge clk);
    end
    if (worst > 5 * RING_PERIOD) fail($sformatf("status took %0.1f ns", worst));
    settle("status latency");
    finish_test("status_reaches_ring", $sformatf("worst %0.1f ns from the send pulse (%0.1f ring clocks)", worst, worst / RING_PERIOD));
  endtask

  task automatic test_core_reset_frames();
    logic [7:0] value;
    logic [7:0] response;
    logic [7:0] threshold;
    real         release_time;
    int          tries;
    send_status(8'hA7);
    settle("core reset frames start");

    // Core held in reset: core registers are not answered, others are
    fork
      core_reset(3000.0);
    join_none
    idle(4);
    for (int count = 0; count < 4; count++) begin
      read_register(STATUS, value, response);
      if (response !== 8'h00) fail($sformatf("STATUS answered %h while the core is in reset", response));
      read_register(BLOCKS, value, response);
      if (response !== 8'h00) fail($sformatf("BLOCKS answered %h while the core is in reset", response));
      expect_write(STATUS, 8'h11, 8'h00, "STATUS in core reset");
    end
    expect_read(ITERS, model_iters, "ITERS in core reset");
    threshold = 8'($urandom);
    expect_write(ERASE_THR, threshold, 8'h01, "ERASE_THR in core reset");
    if (config_valid) fail("config_valid high in core reset");
    wait (rst_n);
    release_time = $realtime;

    // After the release the whole written configuration comes back
    tries = 0;
    response = 8'h00;
    while (response != 8'h01 && tries < 20) begin
      read_register(STATUS, value, response);
      tries++;
    end
    if (response !== 8'h01 || value !== 8'h00) fail($sformatf("STATUS after the core reset: %h, response %h", value, response));
    expect_read(BLOCKS, 8'h00, "BLOCKS after the core reset");
    settle("core reset frames end");
    if (erase_threshold !== threshold) fail("core lost the threshold written during its reset");
    finish_test("core_reset_frames", $sformatf("STATUS answered again in frame %0d after the release", tries));
  endtask

  task automatic test_ring_reset_frames();
    logic [7:0] value;
    logic [7:0] response;
    logic [21:0] previous;
    expect_write(ITERS, 8'h52, 8'h01, "ITERS");
    expect_write(EST_GAIN, 8'h21, 8'h01, "EST_GAIN");
    send_status(8'h3C);
    settle("ring reset frames start");
    previous = {iterations_pass2, iterations_pass1, erase_threshold, estimator_gain};

    // Traffic, random starts included, while the ring is in reset
    fork
      ring_reset(RING_RESET_MIN + $urandom_range(0, 39));
    join_none
    for (int cycle = 0; cycle < 8; cycle++) begin
      drive(8'($urandom), 1'($urandom_range(0, 1)));
      if ({iterations_pass2, iterations_pass1, erase_threshold, estimator_gain} !== previous || !config_valid) begin
        fail("core configuration changed during the ring reset");
      end
    end

    // A frame that starts in the first ring clock after the release is taken
    wait (ring_rst_n_sync);
    drive(8'h00, 1'b1);
    drive({1'b0, ITERS}, 1'b0);
    drive(8'h99, 1'b0);
    drive(8'h98, 1'b0);
    if (ring_out !== 8'h33) fail($sformatf("first frame after the ring reset read %h", ring_out));
    drive(8'h97, 1'b0);
    if (ring_out !== 8'h01) fail($sformatf("first frame after the ring reset answered %h", ring_out));
    settle("ring reset frames end");
    expect_read(STATUS, 8'h00, "STATUS after the ring reset");
    expect_read(EST_GAIN, 8'h80, "EST_GAIN after the ring reset");
    if ({iterations_pass2, iterations_pass1, erase_threshold, estimator_gain} !== 22'h1b0c80) begin
      fail("core did not receive the reset configuration");
    end
    finish_test("ring_reset_frames", "quiet output, defaults sent, first frame taken");
  endtask

  task automatic test_quick_writes();
    logic [7:0] response;
    int         overlaps;
    overlaps = 0;

    // Back-to-back frames put two writes four ring clocks apart
    for (int trial = 0; trial < 40; trial++) begin
      drive(8'h00, 1'b1);
      drive({1'b1, ERASE_THR}, 1'b0);
      drive(8'($urandom), 1'b0);
      drive(8'($urandom), 1'b0);
      if ($urandom_range(0, 1) == 0) idle($urandom_range(1, 4));
      write_register(ERASE_THR, 8'($urandom), response);
      if (response !== 8'h01) fail("second write not answered");
      if (request_at_byte2) overlaps++;
      settle("quick writes");
    end
    if (overlaps < 10) fail($sformatf("only %0d second writes met a transfer in flight", overlaps));
    finish_test("quick_writes", $sformatf("40 pairs of writes, %0d during a transfer, order checked by the monitors", overlaps));
  endtask

  // Read one writable register as the ring returns it
  function automatic logic [7:0] ring_value(input logic [6:0] address);
    case (address)
      ITERS:     return {1'b0, ring_iterations_pass2, 1'b0, ring_iterations_pass1};
      ERASE_THR: return ring_erase_threshold;
      default:   return ring_estimator_gain;
    endcase
  endfunction

  task automatic test_cut_writes();
    logic [7:0]  previous;
    logic [7:0]  value;
    logic [7:0]  returned;
    logic [7:0]  response;
    logic [21:0] core_before;
    int          loads_before;
    int          cuts;
    cuts = 0;
    settle("cut writes start");

    // A new start on byte 1, 2 or 3 of a write frame, or after a whole frame (position 4)
    for (int address = 1; address <= 3; address++) begin
      for (int position = 1; position <= 4; position++) begin
        previous = ring_value(7'(address));
        core_before = {iterations_pass2, iterations_pass1, erase_threshold, estimator_gain};
        loads_before = config_load_times.size();
        value = ~previous & ((address == ITERS) ? 8'h77 : 8'hFF);
        drive(8'h00, 1'b1);
        if (position > 1) drive({1'b1, 7'(address)}, 1'b0);
        if (position > 2) drive(value, 1'b0);
        if (position > 3) drive(8'($urandom_range(3, 255)), 1'b0);

        // The frame that cuts it reads the register back
        read_register(7'(address), returned, response);
        if (response !== 8'h01) fail($sformatf("read after a write cut at byte %0d answered %h", position, response));
        settle("cut writes");
        if (position < 4) begin
          cuts++;
          if (returned !== previous || ring_value(7'(address)) !== previous) begin
            fail($sformatf("write to %0d cut at byte %0d took effect: read %h, previous %h", address, position, returned, previous));
          end
          if ({iterations_pass2, iterations_pass1, erase_threshold, estimator_gain} !== core_before) begin
            fail($sformatf("write to %0d cut at byte %0d reached the core", address, position));
          end
          if (config_load_times.size() != loads_before) begin
            fail($sformatf("write to %0d cut at byte %0d started a transfer", address, position));
          end
        end else if (returned !== value || ring_value(7'(address)) !== value) begin
          fail($sformatf("whole write to %0d not taken: read %h, written %h", address, returned, value));
        end
      end
    end
    finish_test("cut_writes", $sformatf("%0d write frames cut at bytes 1 to 3 without effect, whole frames taken", cuts));
  endtask

  // Measure one transfer without a reset: load to idle at the source
  task automatic measure_transfer(input bit status_direction, output real duration);
    real start;
    logic [7:0] response;
    settle("measure");
    if (status_direction) begin
      fork
        send_status(8'($urandom));
      join_none
      wait (u_cfg_sync.status_load);
      start = $realtime;
      wait (u_cfg_sync.status_request);
      wait (!u_cfg_sync.status_request && !u_cfg_sync.status_acknowledge_core);
    end else begin
      fork
        write_register(ERASE_THR, 8'($urandom), response);
      join_none
      wait (u_cfg_sync.config_load);
      start = $realtime;
      wait (u_cfg_sync.config_request);
      wait (!u_cfg_sync.config_request && !u_cfg_sync.config_acknowledge_ring);
    end
    duration = $realtime - start;
    settle("measure end");
  endtask

  // Random start state: writes, status and gaps, without waiting for them
  task automatic prelude();
    logic [7:0] response;
    repeat ($urandom_range(0, 2)) begin
      write_register(7'($urandom_range(1, 3)), 8'($urandom), response);
      idle($urandom_range(0, 4));
    end
    if ($urandom_range(0, 1) == 0) begin
      send_status(8'($urandom));
    end
    idle($urandom_range(0, 10));
  endtask

  // Wait until no transfer of one direction is pending or in flight
  task automatic wait_direction_idle(input bit status_direction);
    if (status_direction) begin
      wait (!u_cfg_sync.status_pending && !u_cfg_sync.status_request && !u_cfg_sync.status_acknowledge_core);
    end else begin
      wait (!u_cfg_sync.config_pending && !u_cfg_sync.config_request && !u_cfg_sync.config_acknowledge_ring);
    end
  endtask

  // One sweep trial: random start, a transfer, and resets at an offset from its anchor
  task automatic sweep_trial(input string name, input bit status_direction, input int which, input real offset,
                             input int trial_number, input bit quiet, output real reset_time, output real start_time);
    real         anchor;
    real         assert_time;
    real         core_offset;
    real         ring_length;
    real         core_length;
    real         transfer_start;
    int          loads_before;
    logic [7:0]  response;
    logic [6:0]  address;
    logic [7:0]  value;
    prelude();
    if (quiet) wait_direction_idle(status_direction);
    ring_length = (trial_number % 2 == 0) ? RING_RESET_MIN : RING_RESET_MIN + $urandom_range(0, 240);
    core_length = (trial_number % 2 == 0) ? CORE_RESET_MIN : CORE_RESET_MIN + $urandom_range(0, 240);
    core_offset = (which == 2) ? $urandom_range(0, 120) - 60.0 : -60.0;

    // Trigger a transfer and reset at the offset from its anchor edge
    first_reset_time = -1.0;
    if (status_direction) begin
      @(posedge clk);
      #0.5;
      loads_before = status_load_times.size();
      anchor = $realtime - 0.5 + 16 * CORE_PERIOD;
      fork
        begin
          repeat (14) @(posedge clk);
          send_status(8'($urandom));
        end
        apply_resets(anchor + offset - $realtime, which, core_offset, ring_length, core_length);
      join
      transfer_start = (status_load_times.size() > loads_before) ? status_load_times[loads_before] : -1.0;
    end else begin
      @(posedge ring_clk);
      #1;
      loads_before = config_load_times.size();
      anchor = $realtime - 1.0 + 7 * RING_PERIOD;
      address = 7'($urandom_range(1, 3));
      fork
        begin
          repeat (3) @(posedge ring_clk);
          value = (address == ITERS) ? ~model_iters & 8'h77 : (address == ERASE_THR) ? ~model_threshold : ~model_gain;
          write_register(address, value, response);
        end
        apply_resets(anchor + offset - $realtime, which, core_offset, ring_length, core_length);
      join
      transfer_start = (config_load_times.size() > loads_before) ? config_load_times[loads_before] : -1.0;
    end
    assert_time = first_reset_time;
    settle(name);
    reset_time = assert_time;
    start_time = transfer_start;

  endtask

  // Mark the ring and core cycle of the transfer in which a reset asserted
  task automatic record_hit(input real reset_time, input real start_time, input real duration,
                            inout bit ring_hit [64], inout bit core_hit [256], inout int started);
    int ring_cycle;
    int core_cycle;
    if (start_time < 0.0 || reset_time < start_time) return;
    if (reset_time < start_time + duration) started++;
    ring_cycle = int'($floor((reset_time - start_time) / RING_PERIOD));
    core_cycle = int'($floor((reset_time - start_time) / CORE_PERIOD));
    if (ring_cycle < 64) ring_hit[ring_cycle] = 1;
    if (core_cycle < 256) core_hit[core_cycle] = 1;
  endtask

  // Resets in every cycle of a transfer. which: 0 ring, 1 core, 2 both
  task automatic sweep(input string name, input bit status_direction, input int which);
    real duration;
    int  ring_cycles;
    int  core_cycles;
    bit  ring_hit [64];
    bit  core_hit [256];
    int  trials;
    int  ring_covered;
    int  core_covered;
    int  started;
    int  refills;
    real reset_time;
    real start_time;
    real lead;
    measure_transfer(status_direction, duration);
    ring_cycles = int'($ceil(duration / RING_PERIOD));
    core_cycles = int'($ceil(duration / CORE_PERIOD));
    foreach (ring_hit[index]) ring_hit[index] = 0;
    foreach (core_hit[index]) core_hit[index] = 0;
    trials = 0;
    started = 0;
    refills = 0;

    // First pass over offsets from a random start state
    for (real offset = -120.0; offset < duration + 300.0; offset += 2.3) begin
      trials++;
      sweep_trial(name, status_direction, which, offset, trials, 1'b0, reset_time, start_time);
      record_hit(reset_time, start_time, duration, ring_hit, core_hit, started);
    end

    // Second pass for cycles that the first missed, with this direction idle at the trigger, so the
    // transfer starts one clock of its source after the anchor
    lead = status_direction ? CORE_PERIOD : RING_PERIOD;
    for (int cycle = 0; cycle < ring_cycles; cycle++) begin
      for (int attempt = 0; attempt < 8 && !ring_hit[cycle]; attempt++) begin
        trials++;
        refills++;
        sweep_trial(name, status_direction, which, lead + (cycle + $urandom_range(5, 95) / 100.0) * RING_PERIOD,
                    trials, 1'b1, reset_time, start_time);
        record_hit(reset_time, start_time, duration, ring_hit, core_hit, started);
      end
    end
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      for (int attempt = 0; attempt < 8 && !core_hit[cycle]; attempt++) begin
        trials++;
        refills++;
        sweep_trial(name, status_direction, which, lead + (cycle + $urandom_range(5, 95) / 100.0) * CORE_PERIOD,
                    trials, 1'b1, reset_time, start_time);
        record_hit(reset_time, start_time, duration, ring_hit, core_hit, started);
      end
    end

    ring_covered = 0;
    core_covered = 0;
    for (int index = 0; index < ring_cycles; index++) ring_covered += ring_hit[index];
    for (int index = 0; index < core_cycles; index++) core_covered += core_hit[index];
    if (ring_covered != ring_cycles || core_covered != core_cycles) fail("a cycle of the transfer was not reset");
    finish_test(name, $sformatf("%0d trials (%0d inside a transfer, %0d refills), transfer %0.0f ns, reset in %0d of %0d ring and %0d of %0d core cycles",
                                trials, started, refills, duration, ring_covered, ring_cycles, core_covered, core_cycles));
  endtask

  // Watchdog
  initial begin
    #(200.0e6);
    $display("ring_tb FAIL (watchdog)");
    $finish;
  end

  initial begin
    string only;
    if (!$value$plusargs("test=%s", only)) only = "all";
    $display("ring_tb: ring node and crossings, seed %0d", seed);

    // Power-up with both resets
    status_history.push_back(16'h0000);
    config_history.push_back(model_config());
    #(10 * RING_PERIOD);
    rst_n = 1'b1;
    #($urandom_range(0, 40));
    ring_rst_n = 1'b1;
    settle("power-up");
    finish_test("power_up", "configuration and status sent after both resets");

    if (only == "all" || only == "registers") test_registers();
    if (only == "all" || only == "hops") test_hops();
    if (only == "all" || only == "pass_through") test_pass_through();
    if (only == "all" || only == "config_latency") test_config_latency();
    if (only == "all" || only == "status_latency") test_status_latency();
    if (only == "all" || only == "core_reset_frames") test_core_reset_frames();
    if (only == "all" || only == "ring_reset_frames") test_ring_reset_frames();
    if (only == "all" || only == "quick_writes") test_quick_writes();
    if (only == "all" || only == "cut_writes") test_cut_writes();
    if (only == "all" || only == "sweeps" || only == "config_ring") sweep("config_ring_reset", 0, 0);
    if (only == "all" || only == "sweeps" || only == "config_core") sweep("config_core_reset", 0, 1);
    if (only == "all" || only == "sweeps" || only == "config_both") sweep("config_both_resets", 0, 2);
    if (only == "all" || only == "sweeps" || only == "status_ring") sweep("status_ring_reset", 1, 0);
    if (only == "all" || only == "sweeps" || only == "status_core") sweep("status_core_reset", 1, 1);
    if (only == "all" || only == "sweeps" || only == "status_both") sweep("status_both_resets", 1, 2);

    if (total_failures == 0) begin
      $display("ring_tb PASS");
    end else begin
      $display("ring_tb FAIL (%0d tests)", total_failures);
    end
    $finish;
  end

endmodule
