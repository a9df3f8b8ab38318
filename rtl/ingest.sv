// FFT ingest

module ingest (
  input  logic             clk,
  input  logic             rst_n,

  // FFT port
  input  logic             fft_valid,
  output logic             fft_ready,
  input  logic [63:0]      fft_data,

  // Sequencer
  input  logic             accept_enable,
  input  logic             reopen,
  input  logic             reestimate,
  output logic             block_start,
  output logic             data_start,
  output logic             data_end,
  output logic             framing,

  // Carrier store, word store_address of both banks
  output logic             store_request,
  output logic             store_write,
  output logic [8:0]       store_address,
  output logic [1:0][63:0] store_write_data,
  output logic [1:0][63:0] store_write_mask,

  // Carrier store access of the re-estimator
  input  logic             reest_store_request,
  input  logic             reest_store_write,
  input  logic [8:0]       reest_store_address,
  input  logic [1:0][63:0] reest_store_write_data,
  input  logic [1:0][63:0] reest_store_write_mask,

  // Estimate copy
  output logic             copy_request,
  output logic             copy_write,
  output logic [8:0]       copy_address,
  output logic [1:0][23:0] copy_write_data,
  input  logic [1:0][23:0] copy_read_data,

  // Carriers of the re-estimator
  input  logic             reest_car_valid,
  output logic             reest_car_ready,
  input  logic             reest_car_symbol,
  input  logic [1:0][17:0] reest_car_y,
  input  logic [1:0][17:0] reest_car_h,
  input  logic [1:0][5:0]  reest_car_noise,
  input  logic [1:0][3:0]  reest_car_load,
  input  logic [1:0]       reest_car_erase,

  // Carriers to the demapper
  output logic             car_valid,
  input  logic             car_ready,
  output logic             car_symbol,
  output logic [1:0][17:0] car_y,
  output logic [1:0][17:0] car_h,
  output logic [1:0][5:0]  car_noise,
  output logic [1:0][3:0]  car_load,
  output logic [1:0]       car_erase
);

  localparam int DEPTH = 6;

  localparam logic [63:0] ESTIMATE_MASK = 64'h0FFF_FFF0_0000_0000;
  localparam logic [63:0] SYMBOL0_MASK = 64'hF000_0000_0003_FFFF;
  localparam logic [63:0] SYMBOL1_MASK = 64'h0000_000F_FFFC_0000;

  typedef enum logic [1:0] {
    HUNT,
    ESTIMATE,
    DATA,
    CLOSED
  } state_t;

  typedef struct packed {
    logic            last;
    logic            symbol;
    logic [1:0][3:0] load;
    logic [1:0][17:0] y;
  } beat_t;

  typedef struct packed {
    logic             last;
    logic             symbol;
    logic [1:0][3:0]  load;
    logic [1:0][17:0] y;
    logic [1:0][17:0] h;
    logic [1:0][5:0]  noise;
  } carrier_t;

  // Capture the port
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= fft_valid;
      in_ready <= fft_ready;
      in_data <= fft_data;
    end
  end

  // Decode the beat
  logic       beat;
  logic       is_data;
  logic       first_marker;
  logic       end_marker;
  logic       symbol;
  logic [8:0] estimate_index;
  logic [8:0] data_index;

  assign beat = in_valid && in_ready;
  assign is_data = in_data[63];
  assign first_marker = in_data[57];
  assign end_marker = in_data[55];
  assign symbol = in_data[53];
  assign estimate_index = in_data[56:48];
  assign data_index = in_data[44:36];

  state_t      state;
  state_t      state_next;
  logic [9:0]  expected_estimate;
  logic [10:0] expected_data;
  logic        starts_block;
  logic        take_estimate;
  logic        take_data;

  assign starts_block = beat && !is_data && first_marker && state != CLOSED;
  assign take_estimate = beat && !is_data && (first_marker || state == ESTIMATE) && state != CLOSED;
  assign take_data = beat && is_data && (state == ESTIMATE || state == DATA);

  always_comb begin
    state_next = state;
    if (starts_block) begin
      state_next = ESTIMATE;
    end else if (take_data) begin
      state_next = end_marker ? CLOSED : DATA;
    end else if (reopen && state == CLOSED) begin
      state_next = HUNT;
    end
  end

  // Follow the order of a normal block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      expected_estimate <= '0;
      expected_data <= '0;
      framing <= 1'b0;
    end else begin
      state <= state_next;
      if (starts_block) begin
        framing <= estimate_index != 9'd0;
        expected_estimate <= {1'b0, estimate_index} + 1'b1;
      end else if (take_estimate) begin
        if ({1'b0, estimate_index} != expected_estimate) begin
          framing <= 1'b1;
        end
        expected_estimate <= {1'b0, estimate_index} + 1'b1;
      end else if (beat && !is_data && state == DATA) begin
        framing <= 1'b1;
      end else if (take_data) begin
        if (state == ESTIMATE && expected_estimate != 10'd512) begin
          framing <= 1'b1;
        end
        if (state == ESTIMATE && {symbol, data_index} != 10'd0) begin
          framing <= 1'b1;
        end
        if (state == DATA && {1'b0, symbol, data_index} != expected_data) begin
          framing <= 1'b1;
        end
        expected_data <= {1'b0, symbol, data_index} + 1'b1;
      end
    end
  end

  // Report the block events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      data_start <= 1'b0;
    end else begin
      block_start <= starts_block;
      data_start <= take_data && state == ESTIMATE;
    end
  end

  // Write the estimate copy and read it for data beats
  assign copy_request = take_estimate || take_data;
  assign copy_write = take_estimate;
  assign copy_address = is_data ? data_index : estimate_index;
  assign copy_write_data[0] = in_data[23:0];
  assign copy_write_data[1] = in_data[47:24];

  // Write the carrier store
  logic             own_store_request;
  logic [8:0]       own_store_address;
  logic [1:0][63:0] own_store_write_data;
  logic [1:0][63:0] own_store_write_mask;
  logic [1:0][3:0]  beat_load;

  for (genvar lane = 0; lane < 2; lane++) begin : g_load
    logic [3:0] raw_load;
    assign raw_load = in_data[45 + 4 * lane +: 4];
    assign beat_load[lane] = (raw_load > 4'd10) ? 4'd10 : raw_load;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_store_request <= 1'b0;
      own_store_address <= '0;
      own_store_write_data <= '0;
      own_store_write_mask <= '0;
    end else begin
      own_store_request <= take_estimate || take_data;
      own_store_address <= copy_address;
      for (int lane = 0; lane < 2; lane++) begin
        if (!is_data) begin
          own_store_write_data[lane] <= {4'd0, in_data[24 * lane + 18 +: 6], in_data[24 * lane +: 18], 36'd0};
          own_store_write_mask[lane] <= ESTIMATE_MASK;
        end else if (!symbol) begin
          own_store_write_data[lane] <= {beat_load[lane], 42'd0, in_data[18 * lane +: 18]};
          own_store_write_mask[lane] <= SYMBOL0_MASK;
        end else begin
          own_store_write_data[lane] <= {28'd0, in_data[18 * lane +: 18], 18'd0};
          own_store_write_mask[lane] <= SYMBOL1_MASK;
        end
      end
    end
  end

  // Hand the store to the re-estimator in re-estimation
  assign store_request = reestimate ? reest_store_request : own_store_request;
  assign store_write = reestimate ? reest_store_write : 1'b1;
  assign store_address = reestimate ? reest_store_address : own_store_address;
  assign store_write_data = reestimate ? reest_store_write_data : own_store_write_data;
  assign store_write_mask = reestimate ? reest_store_write_mask : own_store_write_mask;

  // Carry data beats until the estimate copy arrives
  logic [2:0] stage_valid;
  beat_t      stage_beat [3];
  beat_t      decoded_beat;

  assign decoded_beat.last = end_marker;
  assign decoded_beat.symbol = symbol;
  assign decoded_beat.load = beat_load;
  assign decoded_beat.y[0] = in_data[17:0];
  assign decoded_beat.y[1] = in_data[35:18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int s = 0; s < 3; s++) begin
        stage_beat[s] <= '0;
      end
    end else begin
      if (starts_block) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[1:0], take_data};
      end
      stage_beat[0] <= decoded_beat;
      stage_beat[1] <= stage_beat[0];
      stage_beat[2] <= stage_beat[1];
    end
  end

  // Queue the carrier pairs for the demapper
  carrier_t                   push_carrier;
  carrier_t                   head_carrier;
  logic                       fifo_pop;
  logic                       fifo_valid;
  logic [$clog2(DEPTH+1)-1:0] fifo_count;

  assign push_carrier.last = stage_beat[2].last;
  assign push_carrier.symbol = stage_beat[2].symbol;
  assign push_carrier.load = stage_beat[2].load;
  assign push_carrier.y = stage_beat[2].y;
  assign push_carrier.h[0] = copy_read_data[0][17:0];
  assign push_carrier.h[1] = copy_read_data[1][17:0];
  assign push_carrier.noise[0] = copy_read_data[0][23:18];
  assign push_carrier.noise[1] = copy_read_data[1][23:18];

  ingest_fifo #(
    .WIDTH ($bits(carrier_t)),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (starts_block),
    .push       (stage_valid[2]),
    .push_data  (push_carrier),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (head_carrier),
    .count      (fifo_count)
  );

  assign fifo_pop = fifo_valid && car_ready && !reestimate;

  // Pick the carrier source
  assign car_valid = reestimate ? reest_car_valid : fifo_valid;
  assign car_symbol = reestimate ? reest_car_symbol : head_carrier.symbol;
  assign car_y = reestimate ? reest_car_y : head_carrier.y;
  assign car_h = reestimate ? reest_car_h : head_carrier.h;
  assign car_noise = reestimate ? reest_car_noise : head_carrier.noise;
  assign car_load = reestimate ? reest_car_load : head_carrier.load;
  assign car_erase = reestimate ? reest_car_erase : 2'b00;
  assign reest_car_ready = reestimate && car_ready;

  // Report the block-end pair once the demapper has it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_end <= 1'b0;
    end else begin
      data_end <= fifo_pop && head_carrier.last;
    end
  end

  // Offer a beat only where the queue has room for every beat in flight.
  // The block-end beat closes the port in the same cycle, so that no beat
  // of the next block is taken while the block is decoded.
  localparam int OCCUPANCY = $clog2(DEPTH + 1) + 2;

  logic [OCCUPANCY-1:0] occupancy_next;
  logic                 closing;

  always_comb begin
    if (starts_block) begin
      occupancy_next = OCCUPANCY'(fft_ready);
    end else begin
      occupancy_next = OCCUPANCY'(fifo_count) + OCCUPANCY'(stage_valid[2]) - OCCUPANCY'(fifo_pop)
                     + OCCUPANCY'(stage_valid[1]) + OCCUPANCY'(stage_valid[0]) + OCCUPANCY'(take_data)
                     + OCCUPANCY'(fft_ready);
    end
  end

  assign closing = fft_valid && fft_ready && fft_data[63] && fft_data[55]
                && (state_next == ESTIMATE || state_next == DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_ready <= 1'b0;
    end else begin
      fft_ready <= accept_enable && state_next != CLOSED && !closing && occupancy_next < OCCUPANCY'(DEPTH);
    end
  end

endmodule
