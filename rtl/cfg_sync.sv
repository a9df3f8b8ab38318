// Configuration and status crossings

module cfg_sync (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  input  logic       core_async_rst_n,

  input  logic [2:0] ring_iterations_pass1,
  input  logic [2:0] ring_iterations_pass2,
  input  logic [7:0] ring_erase_threshold,
  input  logic [7:0] ring_estimator_gain,
  input  logic       ring_config_written,
  output logic       ring_core_ready,
  output logic [7:0] ring_status_byte,
  output logic [7:0] ring_block_count,

  input  logic       clk,
  input  logic       rst_n,

  output logic [2:0] iterations_pass1,
  output logic [2:0] iterations_pass2,
  output logic [7:0] erase_threshold,
  output logic [7:0] estimator_gain,
  output logic       config_valid,
  input  logic       status_send,
  input  logic [7:0] status_byte,
  input  logic [7:0] block_count
);

  localparam int CONFIG_WIDTH = 22;
  localparam int STATUS_WIDTH = 16;

  logic                    core_alive_ring;
  logic                    config_source_rst_n;

  logic                    config_armed;
  logic                    config_pending;
  logic                    config_request;
  logic                    config_load;
  logic [CONFIG_WIDTH-1:0] config_hold;
  logic                    config_acknowledge_ring;

  logic                    config_request_core;
  logic                    config_request_held;
  logic                    config_capture;
  logic                    config_acknowledge;

  logic                    status_pending;
  logic [STATUS_WIDTH-1:0] status_next;
  logic                    status_request;
  logic                    status_load;
  logic [STATUS_WIDTH-1:0] status_hold;
  logic                    status_acknowledge_core;

  logic                    status_request_ring;
  logic                    status_request_held;
  logic                    status_capture;
  logic                    status_acknowledge;
  logic                    status_fresh;

  // Watch the core reset in the ring domain
  reset_sync u_core_reset_ring (
    .clk         (ring_clk),
    .scan_mode   (scan_mode),
    .async_rst_n (core_async_rst_n),
    .sync_rst_n  (core_alive_ring)
  );

  // A reset of either side restarts the configuration source, so the
  // whole configuration is sent again once both sides are running.
  assign config_source_rst_n = ring_rst_n & core_alive_ring;

  // Send the configuration
  sync_2ff u_sync_config_acknowledge (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (config_acknowledge),
    .q     (config_acknowledge_ring)
  );

  assign config_load = config_armed & config_pending & ~config_request & ~config_acknowledge_ring;

  always_ff @(posedge ring_clk or negedge config_source_rst_n) begin
    if (!config_source_rst_n) begin
      config_armed <= 1'b0;
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_armed <= 1'b1;
      config_pending <= ring_config_written | (config_pending & ~config_load);
      if (config_load) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_ring) begin
        config_request <= 1'b0;
      end
    end
  end

  // Hold the configuration while it crosses
  always_ff @(posedge ring_clk) begin
    if (config_load) begin
      config_hold <= {ring_iterations_pass2, ring_iterations_pass1, ring_erase_threshold, ring_estimator_gain};
    end
  end

  // Receive the configuration
  sync_2ff u_sync_config_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_core)
  );

  // Take a request only once it has been seen in two cycles. A request
  // cut short by a reset right after its rising edge is then ignored,
  // together with any word that the same edge may have loaded in part.
  assign config_capture = config_request_core & config_request_held & ~config_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_request_held <= 1'b0;
      config_acknowledge <= 1'b0;
      config_valid <= 1'b0;
      iterations_pass1 <= 3'd0;
      iterations_pass2 <= 3'd0;
      erase_threshold <= 8'h00;
      estimator_gain <= 8'h00;
    end else begin
      config_request_held <= config_request_core;
      if (config_capture) begin
        config_acknowledge <= 1'b1;
        config_valid <= 1'b1;
        iterations_pass2 <= config_hold[21:19];
        iterations_pass1 <= config_hold[18:16];
        erase_threshold <= config_hold[15:8];
        estimator_gain <= config_hold[7:0];
      end else if (!config_request_core) begin
        config_acknowledge <= 1'b0;
      end
    end
  end

  // Send the status
  sync_2ff u_sync_status_acknowledge (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  // After a core reset, hold the first status until the configuration has
  // arrived. The ring side sends it only once its request synchronizer has
  // dropped any status request that the reset cut, so the held word can
  // then change without being captured.
  assign status_load = status_pending & config_valid & ~status_request & ~status_acknowledge_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b1;
      status_next <= '0;
      status_request <= 1'b0;
    end else begin
      if (status_send) begin
        status_next <= {block_count, status_byte};
      end
      status_pending <= status_send | (status_pending & ~status_load);
      if (status_load) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_core) begin
        status_request <= 1'b0;
      end
    end
  end

  // Hold the status while it crosses
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold <= status_next;
    end
  end

  // Receive the status
  sync_2ff u_sync_status_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  assign status_capture = status_request_ring & status_request_held & ~status_acknowledge;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_request_held <= 1'b0;
      status_acknowledge <= 1'b0;
      ring_status_byte <= 8'h00;
      ring_block_count <= 8'h00;
    end else begin
      status_request_held <= status_request_ring;
      if (status_capture) begin
        status_acknowledge <= 1'b1;
        ring_status_byte <= status_hold[7:0];
        ring_block_count <= status_hold[15:8];
      end else if (!status_request_ring) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  // Mark the core registers valid
  always_ff @(posedge ring_clk or negedge core_alive_ring) begin
    if (!core_alive_ring) begin
      status_fresh <= 1'b0;
    end else if (status_capture) begin
      status_fresh <= 1'b1;
    end
  end

  // Resynchronize the flag before the ring node decodes frames with it,
  // because its clear arrives with the core reset at any time.
  sync_2ff u_sync_core_ready (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (status_fresh),
    .q     (ring_core_ready)
  );

endmodule
