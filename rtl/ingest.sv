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

  // Write the carrier store. One value register per lane serves the
  // sample and estimate fields, and the mask picks the field.
  logic                  own_store_request;
  logic [8:0]            own_store_address;
  logic                  store_estimate;
  logic                  store_symbol0;
  logic                  store_symbol1;
  logic [1:0][17:0]      store_value;
  logic [1:0][5:0]       store_noise;
  logic [1:0][3:0]       store_load;
  logic [1:0][63:0]      own_store_write_data;
  logic [1:0][63:0]      own_store_write_mask;
  logic [1:0][3:0]       beat_load;

  for (genvar lane = 0; lane < 2; lane++) begin : g_load
    logic [3:0] raw_load;
    assign raw_load = in_data[45 + 4 * lane +: 4];
    assign beat_load[lane] = (raw_load > 4'd10) ? 4'd10 : raw_load;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_store_request <= 1'b0;
      own_store_address <= '0;
      store_estimate <= 1'b0;
      store_symbol0 <= 1'b0;
      store_symbol1 <= 1'b0;
      store_value <= '0;
      store_noise <= '0;
      store_load <= '0;
    end else begin
      own_store_request <= take_estimate || take_data;
      own_store_address <= is_data ? data_index : estimate_index;
      store_estimate <= !is_data;
      store_symbol0 <= is_data && !symbol;
      store_symbol1 <= is_data && symbol;
      for (int lane = 0; lane < 2; lane++) begin
        store_value[lane] <= is_data ? in_data[18 * lane +: 18] : in_data[24 * lane +: 18];
        store_noise[lane] <= in_data[24 * lane + 18 +: 6];
        store_load[lane] <= beat_load[lane];
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_store
    assign own_store_write_data[lane] = {store_load[lane], store_noise[lane], store_value[lane],
                                         store_value[lane], store_value[lane]};
    assign own_store_write_mask[lane] = {{4{store_symbol0}}, {24{store_estimate}},
                                         {18{store_symbol1}}, {18{store_symbol0}}};
  end

  // Write the estimate copy from the same registers, and read it for data beats
  assign copy_request = own_store_request;
  assign copy_write = store_estimate;
  assign copy_address = own_store_address;
  assign copy_write_data[0] = {store_noise[0], store_value[0]};
  assign copy_write_data[1] = {store_noise[1], store_value[1]};

  // Hand the store to the re-estimator in re-estimation
  assign store_request = reestimate ? reest_store_request : own_store_request;
  assign store_write = reestimate ? reest_store_write : 1'b1;
  assign store_address = reestimate ? reest_store_address : own_store_address;
  assign store_write_data = reestimate ? reest_store_write_data : own_store_write_data;
  assign store_write_mask = reestimate ? reest_store_write_mask : own_store_write_mask;

  // Queue the data beats and complete each with its estimate copy,
  // which arrives four cycles after the beat
  localparam int COUNT = $clog2(DEPTH + 1);

  beat_t             push_beat;
  beat_t             head_beat;
  logic [1:0][23:0]  head_estimate;
  logic [3:0]        copy_pending;
  logic              queue_pop;
  logic              queue_valid;
  logic [COUNT-1:0]  queue_count;

  assign push_beat.last = end_marker;
  assign push_beat.symbol = symbol;
  assign push_beat.load = beat_load;
  assign push_beat.y[0] = in_data[17:0];
  assign push_beat.y[1] = in_data[35:18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= '0;
    end else if (starts_block) begin
      copy_pending <= '0;
    end else begin
      copy_pending <= {copy_pending[2:0], take_data};
    end
  end

  ingest_queue #(
    .BEAT_WIDTH     ($bits(beat_t)),
    .ESTIMATE_WIDTH (48),
    .DEPTH          (DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (starts_block),
    .push          (take_data),
    .push_beat     (push_beat),
    .fill          (copy_pending[3]),
    .fill_estimate (copy_read_data),
    .pop           (queue_pop),
    .head_valid    (queue_valid),
    .head_beat     (head_beat),
    .head_estimate (head_estimate),
    .count         (queue_count)
  );

  assign queue_pop = queue_valid && car_ready && !reestimate;

  // Pick the carrier source
  assign car_valid = reestimate ? reest_car_valid : queue_valid;
  assign car_symbol = reestimate ? reest_car_symbol : head_beat.symbol;
  assign car_y = reestimate ? reest_car_y : head_beat.y;
  assign car_h[0] = reestimate ? reest_car_h[0] : head_estimate[0][17:0];
  assign car_h[1] = reestimate ? reest_car_h[1] : head_estimate[1][17:0];
  assign car_noise[0] = reestimate ? reest_car_noise[0] : head_estimate[0][23:18];
  assign car_noise[1] = reestimate ? reest_car_noise[1] : head_estimate[1][23:18];
  assign car_load = reestimate ? reest_car_load : head_beat.load;
  assign car_erase = reestimate ? reest_car_erase : 2'b00;
  assign reest_car_ready = reestimate && car_ready;

  // Report the block-end pair once the demapper has it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_end <= 1'b0;
    end else begin
      data_end <= queue_pop && head_beat.last;
    end
  end

  // Offer a beat only where the queue has room for every beat in flight.
  // The block-end beat closes the port in the same cycle, so that no beat
  // of the next block is taken while the block is decoded.
  localparam int OCCUPANCY = COUNT + 1;

  logic [OCCUPANCY-1:0] occupancy_next;
  logic                 closing;

  always_comb begin
    if (starts_block) begin
      occupancy_next = OCCUPANCY'(fft_ready);
    end else begin
      occupancy_next = OCCUPANCY'(queue_count) + OCCUPANCY'(take_data) - OCCUPANCY'(queue_pop)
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
