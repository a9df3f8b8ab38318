// Re-estimator

module reestimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_enable,
  input  logic             scan_enable,

  // Control and configuration
  input  logic             start,
  output logic             done,
  input  logic [7:0]       erase_threshold,
  input  logic [7:0]       estimator_gain,
  input  logic [12:0]      symbol1_position,
  output logic [3:0]       erased,

  // Carrier store, both banks at one address
  output logic             store_request,
  output logic             store_write,
  output logic [8:0]       store_address,
  output logic [1:0][63:0] store_write_data,
  output logic [1:0][63:0] store_write_mask,
  input  logic [1:0][63:0] store_read_data,

  // A-posteriori duo reads
  output logic             app_request,
  input  logic             app_ready,
  output logic [8:0]       app_duo,
  input  logic             app_valid,
  input  logic [1:0][31:0] app_word,
  input  logic [1:0][31:0] app_q_word,

  // Carrier pairs to the demapper
  output logic             car_valid,
  input  logic             car_ready,
  output logic             car_symbol,
  output logic [1:0][17:0] car_y,
  output logic [1:0][17:0] car_h,
  output logic [1:0][5:0]  car_noise,
  output logic [1:0][3:0]  car_load,
  output logic [1:0]       car_erase
);

  localparam logic [12:0] CODED_BITS = 13'd4096;
  localparam logic [12:0] PAST_END = 13'd4097;
  localparam logic [9:0]  PAIRS = 10'd512;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // The pipeline moves one step per cycle unless both output slots hold a
  // pair. A pair enters as (pair, symbol 0) and (pair, symbol 1) on two
  // consecutive steps.
  logic       step;
  logic [1:0] out_count;

  assign step = !out_count[1];

  // Run a sweep from start to the last store write
  logic        active;
  logic        finished;
  logic        fetch;
  logic        stream_idle;
  logic [9:0]  read_pair;
  logic [9:0]  capture_pair;
  logic [2:0]  read_stage;
  logic [1:0]  queue_count;
  logic        second;
  logic [8:0]  pairs_active;
  logic        write_pending;
  logic [12:0] end0;
  logic [12:0] start1;

  assign end0 = (symbol1_position > CODED_BITS) ? CODED_BITS : symbol1_position;
  assign start1 = (symbol1_position > CODED_BITS) ? PAST_END : symbol1_position;

  assign finished = active && capture_pair == PAIRS && read_stage == 3'd0 && queue_count == 2'd0
                    && !second && pairs_active == 9'd0 && !write_pending && !store_request
                    && stream_idle;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
    end else if (finished) begin
      active <= 1'b0;
      done <= 1'b1;
    end
  end

  // Read symbol 0 up to the start of symbol 1, and symbol 1 to the end
  logic [1:0]      stream_open;
  logic [1:0][9:0] first_duo;
  logic [1:0][9:0] last_duo;

  assign stream_open[0] = end0 != 13'd0;
  assign stream_open[1] = 1'b1;
  assign first_duo[0] = '0;
  assign first_duo[1] = start1[12:3];
  assign last_duo[0] = 10'((end0 - 13'd1) >> 3);
  assign last_duo[1] = PAIRS - 10'd1;

  logic [1:0][3:0]       stream_count;
  logic [1:0][2:0]       stream_present;
  logic [1:0][3:0][15:0] stream_window;
  logic [1:0]            stream_pop;
  logic [1:0][1:0]       pop_amount;

  reest_stream u_stream (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .clear       (start),
    .stream_open (stream_open),
    .first_duo   (first_duo),
    .last_duo    (last_duo),
    .fetch       (fetch),
    .idle        (stream_idle),
    .app_request (app_request),
    .app_ready   (app_ready),
    .app_duo     (app_duo),
    .app_valid   (app_valid),
    .app_word    (app_word),
    .app_q_word  (app_q_word),
    .count       (stream_count),
    .present     (stream_present),
    .window      (stream_window),
    .pop         (stream_pop),
    .pop_count   (pop_amount)
  );

  // Read the carrier store three pairs ahead at most
  typedef struct packed {
    logic [8:0]       pair;
    logic [4:0]       bits;
    logic [1:0][17:0] sample0;
    logic [1:0][17:0] sample1;
    logic [1:0][17:0] estimate;
    logic [1:0][5:0]  noise;
    logic [1:0][3:0]  load;
  } pair_t;

  logic  admit0;
  logic  admit1;
  logic  read_slot;
  logic  capture;
  pair_t captured;
  logic  captured_loaded;

  assign read_slot = active && read_pair < PAIRS && !write_pending
                     && 3'(queue_count) - 3'(admit1) + 3'(read_stage[0]) + 3'(read_stage[1])
                        + 3'(read_stage[2]) < 3'd3;
  assign capture = read_stage[2];

  always_comb begin
    captured.pair = capture_pair[8:0];
    for (int bank = 0; bank < 2; bank++) begin
      captured.sample0[bank] = store_read_data[bank][17:0];
      captured.sample1[bank] = store_read_data[bank][35:18];
      captured.estimate[bank] = store_read_data[bank][53:36];
      captured.noise[bank] = store_read_data[bank][59:54];
      captured.load[bank] = (store_read_data[bank][63:60] > 4'd10) ? 4'd10 : store_read_data[bank][63:60];
    end
    captured.bits = 5'(captured.load[0]) + 5'(captured.load[1]);
  end

  assign captured_loaded = captured.load != '0;

  // Give the store port to a pending write first
  logic [8:0]       write_pair;
  logic [1:0][17:0] write_estimate;
  logic [1:0][5:0]  write_noise;
  logic [1:0]       write_enable;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_request <= 1'b0;
      store_write <= 1'b0;
      store_address <= '0;
      read_pair <= '0;
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], read_slot};
      if (start) begin
        read_pair <= '0;
      end
      if (write_pending) begin
        store_request <= 1'b1;
        store_write <= 1'b1;
        store_address <= write_pair;
      end else if (read_slot) begin
        store_request <= 1'b1;
        store_write <= 1'b0;
        store_address <= read_pair[8:0];
        read_pair <= read_pair + 10'd1;
      end else begin
        store_request <= 1'b0;
        store_write <= 1'b0;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_store_write
    assign store_write_data[bank] = {4'd0, write_noise[bank], write_estimate[bank], 36'd0};
    assign store_write_mask[bank] = {4'd0, {24{write_enable[bank]}}, 36'd0};
  end

  // Queue the loaded pairs
  pair_t [2:0] queue;
  logic        push;

  assign push = capture && captured_loaded;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
      capture_pair <= '0;
    end else if (start) begin
      queue_count <= '0;
      capture_pair <= '0;
    end else begin
      if (capture) begin
        capture_pair <= capture_pair + 10'd1;
      end
      if (admit1) begin
        queue[1:0] <= queue[2:1];
      end
      if (push) begin
        queue[queue_count - 2'(admit1)] <= captured;
      end
      queue_count <= queue_count + 2'(push) - 2'(admit1);
    end
  end

  // Admit the head pair once both streams hold its duos
  pair_t            head;
  logic [4:0]       bits;
  logic [1:0][12:0] position;
  logic [1:0][2:0]  offset;
  logic [1:0]       stream_ready;

  assign head = queue[0];
  assign bits = head.bits;

  for (genvar s = 0; s < 2; s++) begin : g_need
    logic [5:0] reach;
    logic [2:0] span;
    logic [2:0] need;
    logic [1:0] passed;

    assign offset[s] = position[s][2:0];
    assign reach = 6'(offset[s]) + 6'(bits);
    assign span = (bits == 5'd0) ? 3'd0 : 3'((reach - 6'd1) >> 3) + 3'd1;
    assign need = (span < stream_present[s]) ? span : stream_present[s];
    assign stream_ready[s] = stream_count[s] >= 4'(need);
    assign passed = reach[4:3];
    assign pop_amount[s] = (3'(passed) < stream_present[s]) ? passed : stream_present[s][1:0];
  end

  assign admit0 = step && active && !second && queue_count != 2'd0
                  && stream_ready[0] && stream_ready[1];
  assign admit1 = step && second;
  assign stream_pop[0] = admit0;
  assign stream_pop[1] = admit1;
  assign fetch = active && !(capture_pair == PAIRS && read_stage == 3'd0 && queue_count == 2'd0 && !second);

  // Advance a stream past the pair, saturating past the last coded bit
  function automatic logic [12:0] advance_position(input logic [12:0] current, input logic [4:0] amount);
    logic [12:0] next;
    next = current + 13'(amount);
    if (current > CODED_BITS || next > CODED_BITS) begin
      next = PAST_END;
    end
    advance_position = next;
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      second <= 1'b0;
    end else if (start) begin
      position[0] <= '0;
      position[1] <= start1;
      second <= 1'b0;
    end else begin
      if (admit0) begin
        position[0] <= advance_position(position[0], bits);
        second <= 1'b1;
      end
      if (admit1) begin
        position[1] <= advance_position(position[1], bits);
        second <= 1'b0;
      end
    end
  end

  // Rotate the symbol's values to the pair's first bit
  logic [31:0] flat_hard;
  logic [31:0] flat_weak;
  logic [31:0] flat_absent;
  logic [19:0] slot_hard;
  logic [19:0] slot_weak;
  logic [19:0] slot_absent;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      flat_hard[8 * j +: 8] = stream_window[second][j][7:0];
      flat_weak[8 * j +: 8] = stream_window[second][j][15:8];
      flat_absent[8 * j +: 8] = 8'h00;
      if (3'(j) >= stream_present[second]) begin
        flat_hard[8 * j +: 8] = 8'h00;
        flat_absent[8 * j +: 8] = 8'hff;
      end
    end
  end

  assign slot_hard = 20'(flat_hard >> offset[second]);
  assign slot_weak = 20'(flat_weak >> offset[second]);
  assign slot_absent = 20'(flat_absent >> offset[second]);

  // Register the gathered symbol
  logic             g_valid;
  logic             g_symbol;
  logic [8:0]       g_pair;
  logic [1:0][3:0]  g_load;
  logic [1:0][17:0] g_sample;
  logic [1:0][17:0] g_estimate;
  logic [1:0][5:0]  g_noise;
  logic [19:0]      g_hard;
  logic [19:0]      g_weak;
  logic [19:0]      g_absent;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
      g_symbol <= 1'b0;
      g_pair <= '0;
      g_load <= '0;
      g_sample <= '0;
      g_estimate <= '0;
      g_noise <= '0;
      g_hard <= '0;
      g_weak <= '0;
      g_absent <= '0;
    end else if (step) begin
      g_valid <= admit0 || admit1;
      g_symbol <= second;
      g_pair <= head.pair;
      g_load <= head.load;
      g_sample <= second ? head.sample1 : head.sample0;
      g_estimate <= head.estimate;
      g_noise <= head.noise;
      g_hard <= slot_hard;
      g_weak <= slot_weak;
      g_absent <= slot_absent;
    end
  end

  // Run both carriers, the odd carrier's bits after the even one's
  localparam int TAG_WIDTH = 19;

  logic [19:0]          odd_hard;
  logic [19:0]          odd_weak;
  logic [19:0]          odd_absent;
  logic [TAG_WIDTH-1:0] tag_out;
  logic                 unused_tag;

  assign odd_hard = g_hard >> g_load[0];
  assign odd_weak = g_weak >> g_load[0];
  assign odd_absent = g_absent >> g_load[0];

  logic [1:0]                    used;
  logic [1:0]                    erase;
  logic [1:0][28:0]              power;
  logic signed [1:0][18:0]       product_re;
  logic signed [1:0][18:0]       product_im;
  logic [1:0][10:0]              energy;
  logic [1:0][17:0]              sample;
  logic [1:0][17:0]              estimate;
  logic [1:0][5:0]               noise;

  reest_symbol #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_even (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .step         (step),
    .threshold    (erase_threshold),
    .hard         (g_hard[9:0]),
    .faint        (g_weak[9:0]),
    .absent       (g_absent[9:0]),
    .load         (g_load[0]),
    .sample       (g_sample[0]),
    .estimate     (g_estimate[0]),
    .noise        (g_noise[0]),
    .tag_in       ({g_valid, g_symbol, g_pair, g_load[1], g_load[0]}),
    .used         (used[0]),
    .erase        (erase[0]),
    .power        (power[0]),
    .product_re   (product_re[0]),
    .product_im   (product_im[0]),
    .energy       (energy[0]),
    .sample_out   (sample[0]),
    .estimate_out (estimate[0]),
    .noise_out    (noise[0]),
    .tag_out      (tag_out)
  );

  reest_symbol #(
    .TAG_WIDTH (1)
  ) u_odd (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .step         (step),
    .threshold    (erase_threshold),
    .hard         (odd_hard[9:0]),
    .faint        (odd_weak[9:0]),
    .absent       (odd_absent[9:0]),
    .load         (g_load[1]),
    .sample       (g_sample[1]),
    .estimate     (g_estimate[1]),
    .noise        (g_noise[1]),
    .tag_in       (1'b0),
    .used         (used[1]),
    .erase        (erase[1]),
    .power        (power[1]),
    .product_re   (product_re[1]),
    .product_im   (product_im[1]),
    .energy       (energy[1]),
    .sample_out   (sample[1]),
    .estimate_out (estimate[1]),
    .noise_out    (noise[1]),
    .tag_out      (unused_tag)
  );

  logic            token_valid;
  logic            token_symbol;
  logic [8:0]      token_pair;
  logic [1:0][3:0] token_load;
  logic [1:0][2:0] token_scale;

  assign token_valid = tag_out[18];
  assign token_symbol = tag_out[17];
  assign token_pair = tag_out[16:8];
  assign token_load[1] = tag_out[7:4];
  assign token_load[0] = tag_out[3:0];

  // Find each carrier's estimate scale F = ceil(b/2) - 1 from its stored loading
  for (genvar c = 0; c < 2; c++) begin : g_scale
    logic [2:0] bits_i;

    assign bits_i = 3'((token_load[c] + 4'd1) >> 1);
    assign token_scale[c] = (bits_i == 3'd0) ? 3'd0 : bits_i - 3'd1;
  end

  // Hold symbol 0's terms, then add symbol 1's
  logic [1:0]              held_used;
  logic [1:0]              held_erase;
  logic [1:0][28:0]        held_power;
  logic signed [1:0][18:0] held_re;
  logic signed [1:0][18:0] held_im;
  logic [1:0][10:0]        held_energy;
  logic [1:0][17:0]        held_sample;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_used <= '0;
      held_erase <= '0;
      held_power <= '0;
      held_re <= '0;
      held_im <= '0;
      held_energy <= '0;
      held_sample <= '0;
    end else if (step && token_valid && !token_symbol) begin
      held_used <= used;
      held_erase <= erase;
      held_power <= power;
      held_re <= product_re;
      held_im <= product_im;
      held_energy <= energy;
      held_sample <= sample;
    end
  end

  localparam int COMMON_WIDTH = 93;

  typedef struct packed {
    logic [8:0]       pair;
    logic [1:0][3:0]  load;
    logic [1:0][17:0] sample0;
    logic [1:0][17:0] sample1;
    logic [1:0][1:0]  erase;
  } common_t;

  // Sum the pair and hand it to the update one carrier per step
  logic                    sums_valid;
  logic                    sums_last;
  common_t                 sums_common;
  logic signed [19:0]      sum_re;
  logic signed [19:0]      sum_im;
  logic [11:0]             sum_energy;
  logic [29:0]             sum_power;
  logic [1:0]              sum_count;
  logic [17:0]             sum_estimate;
  logic [5:0]              sum_noise;
  logic [2:0]              sum_scale;
  logic signed [19:0]      wait_re;
  logic signed [19:0]      wait_im;
  logic [11:0]             wait_energy;
  logic [29:0]             wait_power;
  logic [1:0]              wait_count;
  logic [17:0]             wait_estimate;
  logic [5:0]              wait_noise;
  logic [2:0]              wait_scale;
  logic signed [1:0][19:0] total_re;
  logic signed [1:0][19:0] total_im;
  logic [1:0][11:0]        total_energy;
  logic [1:0][29:0]        total_power;
  logic [1:0][1:0]         total_count;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total_re[c] = (held_used[c] ? 20'($signed(held_re[c])) : 20'sd0)
                    + (used[c] ? 20'($signed(product_re[c])) : 20'sd0);
      total_im[c] = (held_used[c] ? 20'($signed(held_im[c])) : 20'sd0)
                    + (used[c] ? 20'($signed(product_im[c])) : 20'sd0);
      total_energy[c] = (held_used[c] ? 12'(held_energy[c]) : 12'd0) + (used[c] ? 12'(energy[c]) : 12'd0);
      total_power[c] = (held_used[c] ? 30'(held_power[c]) : 30'd0) + (used[c] ? 30'(power[c]) : 30'd0);
      total_count[c] = 2'(held_used[c]) + 2'(used[c]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      sums_last <= 1'b0;
      sums_common <= '0;
      sum_re <= '0;
      sum_im <= '0;
      sum_energy <= '0;
      sum_power <= '0;
      sum_count <= '0;
      sum_estimate <= '0;
      sum_noise <= '0;
      sum_scale <= '0;
      wait_re <= '0;
      wait_im <= '0;
      wait_energy <= '0;
      wait_power <= '0;
      wait_count <= '0;
      wait_estimate <= '0;
      wait_noise <= '0;
      wait_scale <= '0;
    end else if (step) begin
      if (token_valid && token_symbol) begin
        sums_valid <= 1'b1;
        sums_last <= 1'b0;
        sums_common.pair <= token_pair;
        sums_common.load <= token_load;
        sums_common.sample0 <= held_sample;
        sums_common.sample1 <= sample;
        for (int c = 0; c < 2; c++) begin
          sums_common.erase[c] <= {erase[c], held_erase[c]};
        end
        sum_re <= total_re[0];
        sum_im <= total_im[0];
        sum_energy <= total_energy[0];
        sum_power <= total_power[0];
        sum_count <= total_count[0];
        sum_estimate <= estimate[0];
        sum_noise <= noise[0];
        sum_scale <= token_scale[0];
        wait_re <= total_re[1];
        wait_im <= total_im[1];
        wait_energy <= total_energy[1];
        wait_power <= total_power[1];
        wait_count <= total_count[1];
        wait_estimate <= estimate[1];
        wait_noise <= noise[1];
        wait_scale <= token_scale[1];
      end else if (sums_valid && !sums_last) begin
        sums_last <= 1'b1;
        sum_re <= wait_re;
        sum_im <= wait_im;
        sum_energy <= wait_energy;
        sum_power <= wait_power;
        sum_count <= wait_count;
        sum_estimate <= wait_estimate;
        sum_noise <= wait_noise;
        sum_scale <= wait_scale;
      end else begin
        sums_valid <= 1'b0;
      end
    end
  end

  // Check that symbol 1 of a pair finds the last pair handed on
  always_ff @(posedge gated_clk) begin
    if (step && token_valid && token_symbol) begin
      assert (!sums_valid || sums_last)
        else $error("reestimator: pair sums overwritten");
    end
  end

  // Update the estimates
  logic                  result_valid;
  logic [COMMON_WIDTH-1:0] result_bits;
  common_t               result_common;
  logic [1:0][17:0]      result_estimate;
  logic [1:0][5:0]       result_noise;

  reest_update #(
    .COMMON_WIDTH (COMMON_WIDTH)
  ) u_update (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .step            (step),
    .gain            (estimator_gain),
    .carrier_valid   (sums_valid),
    .carrier_last    (sums_last),
    .pair_common     (sums_common),
    .sum_re          (sum_re),
    .sum_im          (sum_im),
    .sum_energy      (sum_energy),
    .sum_power       (sum_power),
    .sum_count       (sum_count),
    .estimate        (sum_estimate),
    .noise           (sum_noise),
    .scale           (sum_scale),
    .result_valid    (result_valid),
    .result_common   (result_bits),
    .result_estimate (result_estimate),
    .result_noise    (result_noise)
  );

  assign result_common = result_bits;

  // Queue two pairs for the demapper and send symbol 0, then symbol 1.
  // The second slot lets the pipeline step on the registered count alone,
  // so that car_ready reaches only the slots.
  typedef struct packed {
    logic [1:0][17:0] sample0;
    logic [1:0][17:0] sample1;
    logic [1:0][17:0] estimate;
    logic [1:0][5:0]  noise;
    logic [1:0][3:0]  load;
    logic [1:0][1:0]  erase;
  } out_pair_t;

  out_pair_t       result_pair;
  out_pair_t [1:0] out_slot;
  logic            out_second;
  logic            load_result;
  logic            send;
  logic            send_last;

  assign result_pair.sample0 = result_common.sample0;
  assign result_pair.sample1 = result_common.sample1;
  assign result_pair.estimate = result_estimate;
  assign result_pair.noise = result_noise;
  assign result_pair.load = result_common.load;
  assign result_pair.erase = result_common.erase;

  assign load_result = step && result_valid;
  assign send = car_valid && car_ready;
  assign send_last = send && out_second;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      out_second <= 1'b0;
      out_slot <= '0;
    end else begin
      out_count <= out_count + 2'(load_result) - 2'(send_last);
      if (send) begin
        out_second <= !out_second;
      end
      if (load_result && (out_count == 2'd0 || (out_count == 2'd1 && send_last))) begin
        out_slot[0] <= result_pair;
      end else if (send_last) begin
        out_slot[0] <= out_slot[1];
      end
      if (load_result && out_count == 2'd1 && !send_last) begin
        out_slot[1] <= result_pair;
      end
    end
  end

  // Check that the slots never overflow
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (out_count != 2'd3)
        else $error("reestimator: output slots overflow");
    end
  end

  assign car_valid = out_count != 2'd0;
  assign car_symbol = out_second;
  assign car_h = out_slot[0].estimate;
  assign car_noise = out_slot[0].noise;
  assign car_load = out_slot[0].load;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      car_y[lane] = car_symbol ? out_slot[0].sample1[lane] : out_slot[0].sample0[lane];
      car_erase[lane] = out_slot[0].erase[lane][car_symbol];
    end
  end

  // Write the new estimates back and count the erasures
  logic [2:0] erased_now;

  assign erased_now = 3'(result_common.erase[0][0]) + 3'(result_common.erase[0][1])
                      + 3'(result_common.erase[1][0]) + 3'(result_common.erase[1][1]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_pair <= '0;
      write_estimate <= '0;
      write_noise <= '0;
      write_enable <= '0;
      erased <= '0;
    end else if (start) begin
      write_pending <= 1'b0;
      erased <= '0;
    end else if (load_result) begin
      write_pending <= 1'b1;
      write_pair <= result_common.pair;
      write_estimate <= result_estimate;
      write_noise <= result_noise;
      write_enable[0] <= result_common.load[0] != 4'd0;
      write_enable[1] <= result_common.load[1] != 4'd0;
      erased <= (5'(erased) + 5'(erased_now) > 5'd15) ? 4'd15 : 4'(erased + 4'(erased_now));
    end else if (write_pending) begin
      write_pending <= 1'b0;
    end
  end

  // Count the pairs between the gather and the last transfer
  logic admitted;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      admitted <= 1'b0;
      pairs_active <= '0;
    end else if (start) begin
      admitted <= 1'b0;
      pairs_active <= '0;
    end else begin
      admitted <= admit0;
      pairs_active <= pairs_active + 9'(admitted) - 9'(send_last);
    end
  end

endmodule
