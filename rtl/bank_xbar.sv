// LLR and extrinsic bank crossbar

module bank_xbar #(
  parameter int CORES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Half-iteration control
  input  logic                  half_start,
  input  logic                  half_interleaved,
  input  logic                  half_zero_apriori,
  input  logic                  half_last_iteration,
  output logic                  half_done,

  // Core inputs
  output logic                  core_in_valid,
  output logic [CORES-1:0][6:0] core_in_la,
  output logic [CORES-1:0][6:0] core_in_lb,
  output logic [CORES-1:0][6:0] core_in_lp,
  output logic [CORES-1:0][6:0] core_in_apriori_01,
  output logic [CORES-1:0][6:0] core_in_apriori_10,
  output logic [CORES-1:0][6:0] core_in_apriori_11,

  // Core results
  input  logic [CORES-1:0]      core_out_valid,
  input  logic [CORES-1:0][9:0] core_out_step,
  input  logic [CORES-1:0][6:0] core_out_x0,
  input  logic [CORES-1:0][6:0] core_out_x1,
  input  logic [CORES-1:0][6:0] core_out_x2,
  input  logic [CORES-1:0][3:0] core_out_papp,
  input  logic [CORES-1:0]      core_done,

  // Estimate copy, both banks at word copy_address
  input  logic                  copy_request,
  input  logic                  copy_write,
  input  logic [8:0]            copy_address,
  input  logic [1:0][23:0]      copy_write_data,
  output logic [1:0][23:0]      copy_read_data,

  // Demapper duo writes
  input  logic                  duo_valid,
  output logic                  duo_ready,
  input  logic [8:0]            duo_index,
  input  logic [1:0][6:0]       duo_la,
  input  logic [1:0][6:0]       duo_lb,
  input  logic [1:0][6:0]       duo_lp,
  input  logic [1:0][6:0]       duo_lq,
  input  logic [1:0][3:0]       duo_write,
  output logic                  duo_idle,

  // Re-estimator reads
  input  logic                  app_request,
  output logic                  app_ready,
  input  logic [8:0]            app_duo,
  output logic                  app_valid,
  output logic [1:0][31:0]      app_word,
  output logic [1:0][31:0]      app_q_word,

  // Output unit reads, words sign_address and sign_address + 1
  input  logic                  sign_request,
  input  logic [9:0]            sign_address,
  output logic                  sign_valid,
  output logic [1:0][31:0]      sign_word,

  // Channel LLR banks
  output logic [1:0]            llr_request,
  output logic [1:0]            llr_write,
  output logic [1:0][8:0]       llr_address,
  output logic [1:0][31:0]      llr_write_data,
  output logic [1:0][31:0]      llr_write_mask,
  input  logic [1:0][31:0]      llr_read_data,

  // Extrinsic banks, port A
  output logic [1:0]            ext_a_request,
  output logic [1:0]            ext_a_write,
  output logic [1:0][8:0]       ext_a_address,
  output logic [1:0][31:0]      ext_a_write_data,
  output logic [1:0][31:0]      ext_a_write_mask,
  input  logic [1:0][31:0]      ext_a_read_data,

  // Extrinsic banks, port B
  output logic [1:0]            ext_b_request,
  output logic [1:0]            ext_b_write,
  output logic [1:0][8:0]       ext_b_address,
  output logic [1:0][31:0]      ext_b_write_data,
  output logic [1:0][31:0]      ext_b_write_mask,
  input  logic [1:0][31:0]      ext_b_read_data
);

  localparam int STEPS = 1024 / CORES;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [31:0] APRIORI_MASK = 32'h001F_FFFF;
  localparam logic [31:0] PAPP_MASK = 32'h01FF_FFFF;
  localparam logic [31:0] COPY_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] Q_MASK = 32'hFE00_0000;

  // Reference permutation for the bank assertion
  function automatic logic [9:0] pair_of(input logic [9:0] step);
    logic [9:0] offset;
    case (step[1:0])
      2'd0:    offset = 10'd1;
      2'd1:    offset = 10'd521;
      2'd2:    offset = 10'd29;
      default: offset = 10'd529;
    endcase
    pair_of = 10'(step * 10'd43) + offset;
  endfunction

  // Half-iteration settings
  logic interleaved;
  logic zero_apriori;
  logic last_iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interleaved <= 1'b0;
      zero_apriori <= 1'b0;
      last_iteration <= 1'b0;
    end else if (half_start) begin
      interleaved <= half_interleaved;
      zero_apriori <= half_zero_apriori;
      last_iteration <= half_last_iteration;
    end
  end

  // Core read sweep

  logic       read_active;
  logic [9:0] read_step;
  logic       read_active_next;
  logic [9:0] read_step_next;

  always_comb begin
    read_active_next = read_active;
    read_step_next = read_step;
    if (half_start) begin
      read_active_next = 1'b1;
      read_step_next = '0;
    end else if (read_active) begin
      read_step_next = read_step + 1'b1;
      if (read_step == 10'(STEPS - 1)) begin
        read_active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step <= '0;
    end else begin
      read_active <= read_active_next;
      read_step <= read_step_next;
    end
  end

  // Feed the next step to the interleaver, so that its pair arrives with
  // the step. The re-estimator's reads share it outside half-iterations.
  // The step ahead and the half-iteration flag come from their own
  // registers, to keep the sweep's fanout off the interleaver's adder.
  logic       sweeping;
  logic [9:0] step_ahead;
  logic [9:0] read_interleaver_step;
  logic [9:0] read_pair;
  logic       read_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      step_ahead <= '0;
    end else begin
      if (half_start) begin
        sweeping <= 1'b1;
      end else if (core_done[0]) begin
        sweeping <= 1'b0;
      end
      step_ahead <= read_step_next + 1'b1;
    end
  end

  always_comb begin
    if (half_start) begin
      read_interleaver_step = '0;
    end else if (sweeping) begin
      read_interleaver_step = step_ahead;
    end else begin
      read_interleaver_step = {1'b0, app_duo};
    end
  end

  interleaver u_read_interleaver (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (read_interleaver_step),
    .pair  (read_pair),
    .swap  (read_swap)
  );

  logic       r1_valid;
  logic [9:0] r1_step;
  logic [9:0] r1_pair;
  logic       r1_swap;

  assign r1_valid = read_active;
  assign r1_step = read_step;

  // Core 0 addresses pair r1_pair, core 1 the same word of the other bank
  assign r1_pair = interleaved ? read_pair : r1_step;
  assign r1_swap = interleaved && read_swap;

  // Track the read through the bank
  logic [2:0] r_valid;
  logic [2:0] r_bank;
  logic [2:0] r_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= '0;
      r_bank <= '0;
      r_swap <= '0;
    end else begin
      r_valid <= {r_valid[1:0], r1_valid};
      r_bank <= {r_bank[1:0], r1_pair[9]};
      r_swap <= {r_swap[1:0], r1_swap};
    end
  end

  // Steer, exchange and zero the core inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_valid <= 1'b0;
      core_in_la <= '0;
      core_in_lb <= '0;
      core_in_lp <= '0;
      core_in_apriori_01 <= '0;
      core_in_apriori_10 <= '0;
      core_in_apriori_11 <= '0;
    end else begin
      core_in_valid <= r_valid[2];
      for (int c = 0; c < CORES; c++) begin
        logic [31:0] llr_word;
        logic [31:0] ext_word;
        llr_word = llr_read_data[r_bank[2] ^ c[0]];
        ext_word = ext_a_read_data[r_bank[2] ^ c[0]];
        core_in_la[c] <= r_swap[2] ? llr_word[13:7] : llr_word[6:0];
        core_in_lb[c] <= r_swap[2] ? llr_word[6:0] : llr_word[13:7];
        core_in_lp[c] <= interleaved ? ext_word[31:25] : llr_word[20:14];
        if (zero_apriori) begin
          core_in_apriori_01[c] <= '0;
          core_in_apriori_10[c] <= '0;
          core_in_apriori_11[c] <= '0;
        end else begin
          core_in_apriori_01[c] <= r_swap[2] ? ext_word[13:7] : ext_word[6:0];
          core_in_apriori_10[c] <= r_swap[2] ? ext_word[6:0] : ext_word[13:7];
          core_in_apriori_11[c] <= ext_word[20:14];
        end
      end
    end
  end

  // Core writes

  // Share the write interleaver with the duo Q writes
  logic [9:0] write_interleaver_step;
  logic [9:0] write_pair;
  logic       write_swap;

  assign write_interleaver_step = core_out_valid[0] ? core_out_step[0] : {1'b0, duo_index};

  interleaver u_write_interleaver (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (write_interleaver_step),
    .pair  (write_pair),
    .swap  (write_swap)
  );

  logic                  w1_valid;
  logic [9:0]            w1_step;
  logic [CORES-1:0][6:0] w1_x0;
  logic [CORES-1:0][6:0] w1_x1;
  logic [CORES-1:0][6:0] w1_x2;
  logic [CORES-1:0][3:0] w1_papp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w1_step <= '0;
      w1_x0 <= '0;
      w1_x1 <= '0;
      w1_x2 <= '0;
      w1_papp <= '0;
    end else begin
      w1_valid <= core_out_valid[0];
      w1_step <= core_out_step[0];
      w1_x0 <= core_out_x0;
      w1_x1 <= core_out_x1;
      w1_x2 <= core_out_x2;
      w1_papp <= core_out_papp;
    end
  end

  logic [9:0]             w1_pair;
  logic                   w1_swap;
  logic [1:0][31:0]       w1_data;
  logic [31:0]            w1_mask;

  assign w1_pair = interleaved ? write_pair : w1_step;
  assign w1_swap = interleaved && write_swap;
  assign w1_mask = (!interleaved && last_iteration) ? PAPP_MASK : APRIORI_MASK;

  // Exchange the first two fields back on odd interleaved steps
  always_comb begin
    w1_data = '0;
    for (int c = 0; c < CORES; c++) begin
      logic [6:0] field0;
      logic [6:0] field1;
      field0 = w1_swap ? w1_x1[c] : w1_x0[c];
      field1 = w1_swap ? w1_x0[c] : w1_x1[c];
      w1_data[w1_pair[9] ^ c[0]] = {7'd0, w1_papp[c], w1_x2[c], field1, field0};
    end
  end

  // End the half-iteration with the core's done, which follows its last
  // result. The next sweep reads the banks two cycles after its start, so
  // after the last write has landed.
  assign half_done = core_done[0];

  // Duo writes

  // Both Q writes of a duo go to word pi(i) of their banks, because
  // pi(512 + i) = pi(i) + 512, so one queue entry carries both banks.
  typedef struct packed {
    logic [8:0]      word;
    logic [1:0]      enable;
    logic [1:0][6:0] q;
  } q_entry_t;

  logic duo_accept;

  assign duo_accept = duo_valid && duo_ready;

  logic            d1_valid;
  logic [1:0]      d1_enable;
  logic [1:0][6:0] d1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d1_enable <= '0;
      d1_q <= '0;
    end else begin
      d1_valid <= duo_accept && (duo_write[0][3] || duo_write[1][3]);
      d1_enable <= {duo_write[1][3], duo_write[0][3]};
      d1_q <= duo_lq;
    end
  end

  // Place pair i's Q in bank pi(i)[9] and pair 512 + i's in the other
  q_entry_t push_entry;

  always_comb begin
    push_entry.word = write_pair[8:0];
    if (write_pair[9]) begin
      push_entry.enable = {d1_enable[0], d1_enable[1]};
      push_entry.q = {d1_q[0], d1_q[1]};
    end else begin
      push_entry.enable = d1_enable;
      push_entry.q = d1_q;
    end
  end

  logic     queue_pop;
  logic     queue_head_valid;
  q_entry_t queue_head;
  logic [$clog2(QUEUE_DEPTH + 1)-1:0] queue_count;

  xbar_queue #(
    .WIDTH ($bits(q_entry_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_q_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (d1_valid),
    .push_data  (push_entry),
    .pop        (queue_pop),
    .head_valid (queue_head_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  // Keep room for every duo in flight
  localparam int OCCUPANCY = $clog2(QUEUE_DEPTH + 1) + 1;

  logic [OCCUPANCY-1:0] occupancy_next;

  assign occupancy_next = OCCUPANCY'(queue_count) + OCCUPANCY'(d1_valid) + OCCUPANCY'(duo_accept)
                        - OCCUPANCY'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duo_ready <= 1'b0;
    end else begin
      duo_ready <= occupancy_next < OCCUPANCY'(QUEUE_DEPTH);
    end
  end

  assign duo_idle = !queue_head_valid && !d1_valid && !duo_valid;

  // Re-estimator reads

  logic       app_accept;
  logic       a1_valid;
  logic [8:0] a1_duo;

  assign app_accept = app_request && app_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a1_duo <= '0;
    end else begin
      a1_valid <= app_accept;
      a1_duo <= app_duo;
    end
  end

  // Hold the reads only while the Q queue is full, so that the writes drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      app_ready <= 1'b0;
    end else begin
      app_ready <= occupancy_next < OCCUPANCY'(QUEUE_DEPTH);
    end
  end

  logic [2:0] a_valid;
  logic [2:0] a_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= '0;
      a_bank <= '0;
    end else begin
      a_valid <= {a_valid[1:0], a1_valid};
      a_bank <= {a_bank[1:0], read_pair[9]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      app_valid <= 1'b0;
      app_word <= '0;
      app_q_word <= '0;
    end else begin
      app_valid <= a_valid[2];
      if (a_valid[2]) begin
        app_word <= ext_a_read_data;
        app_q_word[0] <= ext_b_read_data[a_bank[2]];
        app_q_word[1] <= ext_b_read_data[!a_bank[2]];
      end
    end
  end

  // Output reads

  logic [2:0] s_valid;
  logic [2:0] s_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= '0;
      s_bank <= '0;
    end else begin
      s_valid <= {s_valid[1:0], sign_request};
      s_bank <= {s_bank[1:0], sign_address[9]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_valid <= 1'b0;
      sign_word <= '0;
    end else begin
      sign_valid <= s_valid[2];
      if (s_valid[2]) begin
        sign_word[0] <= ext_a_read_data[s_bank[2]];
        sign_word[1] <= ext_b_read_data[s_bank[2]];
      end
    end
  end

  // Estimate copy

  assign copy_read_data[0] = ext_a_read_data[0][23:0];
  assign copy_read_data[1] = ext_a_read_data[1][23:0];

  // Bank ports

  logic [1:0]       llr_request_next;
  logic [1:0]       llr_write_next;
  logic [1:0][8:0]  llr_address_next;
  logic [1:0][31:0] llr_write_data_next;
  logic [1:0][31:0] llr_write_mask_next;

  logic [1:0]       ext_a_request_next;
  logic [1:0]       ext_a_write_next;
  logic [8:0]       ext_a_address_next;
  logic [1:0][31:0] ext_a_write_data_next;
  logic [31:0]      ext_a_write_mask_next;

  logic [1:0]       ext_b_request_next;
  logic [1:0]       ext_b_write_next;
  logic [1:0][8:0]  ext_b_address_next;
  logic [1:0][31:0] ext_b_write_data_next;
  logic [31:0]      ext_b_write_mask_next;

  // Serve the LLR banks
  always_comb begin
    llr_request_next = '0;
    llr_write_next = '0;
    llr_address_next = '0;
    llr_write_data_next = '0;
    llr_write_mask_next = '0;
    if (r1_valid) begin
      for (int b = 0; b < 2; b++) begin
        llr_request_next[b] = (CORES == 2) || (r1_pair[9] == b[0]);
        llr_address_next[b] = r1_pair[8:0];
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        llr_request_next[b] = duo_accept && (duo_write[b][2:0] != 3'd0);
        llr_write_next[b] = 1'b1;
        llr_address_next[b] = duo_index;
        llr_write_data_next[b] = {11'd0, duo_lp[b], duo_lb[b], duo_la[b]};
        llr_write_mask_next[b] = {11'd0, {7{duo_write[b][2]}}, {7{duo_write[b][1]}}, {7{duo_write[b][0]}}};
      end
    end
  end

  // Serve port A: core reads, re-estimator reads, sign reads, estimate copy
  always_comb begin
    ext_a_request_next = '0;
    ext_a_write_next = '0;
    ext_a_address_next = '0;
    ext_a_write_data_next = '0;
    ext_a_write_mask_next = '0;
    if (r1_valid) begin
      for (int b = 0; b < 2; b++) begin
        ext_a_request_next[b] = (CORES == 2) || (r1_pair[9] == b[0]);
      end
      ext_a_address_next = r1_pair[8:0];
    end else if (a1_valid) begin
      ext_a_request_next = 2'b11;
      ext_a_address_next = a1_duo;
    end else if (sign_request) begin
      ext_a_request_next[sign_address[9]] = 1'b1;
      ext_a_address_next = sign_address[8:0];
    end else if (copy_request) begin
      ext_a_request_next = 2'b11;
      ext_a_write_next = {2{copy_write}};
      ext_a_address_next = copy_address;
      ext_a_write_data_next[0] = {8'd0, copy_write_data[0]};
      ext_a_write_data_next[1] = {8'd0, copy_write_data[1]};
      ext_a_write_mask_next = COPY_MASK;
    end
  end

  // Hold a Q write while port B reads, and for one cycle when the estimate
  // copy takes its word on port A. The other port A sources never meet a
  // queued write, so only the copy address is compared, off the port mux.
  logic q_blocked;

  assign q_blocked = r1_valid || a1_valid || w1_valid || sign_request
                   || (copy_request && copy_address == queue_head.word);
  assign queue_pop = queue_head_valid && !q_blocked;

  // Serve port B: core writes, re-estimator Q reads, sign reads, Q writes
  always_comb begin
    ext_b_request_next = '0;
    ext_b_write_next = '0;
    ext_b_address_next = '0;
    ext_b_write_data_next = '0;
    ext_b_write_mask_next = '0;
    if (w1_valid) begin
      for (int b = 0; b < 2; b++) begin
        ext_b_request_next[b] = (CORES == 2) || (w1_pair[9] == b[0]);
        ext_b_address_next[b] = w1_pair[8:0];
      end
      ext_b_write_next = 2'b11;
      ext_b_write_data_next = w1_data;
      ext_b_write_mask_next = w1_mask;
    end else if (a1_valid) begin
      ext_b_request_next = 2'b11;
      ext_b_address_next[0] = read_pair[8:0];
      ext_b_address_next[1] = read_pair[8:0];
    end else if (sign_request) begin
      ext_b_request_next[sign_address[9]] = 1'b1;
      ext_b_address_next[sign_address[9]] = sign_address[8:0] + 1'b1;
    end else if (queue_pop) begin
      ext_b_request_next = queue_head.enable;
      ext_b_write_next = 2'b11;
      ext_b_address_next[0] = queue_head.word;
      ext_b_address_next[1] = queue_head.word;
      ext_b_write_data_next[0] = {queue_head.q[0], 25'd0};
      ext_b_write_data_next[1] = {queue_head.q[1], 25'd0};
      ext_b_write_mask_next = Q_MASK;
    end
  end

  // Drive every bank input from a flip-flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_request <= '0;
      llr_write <= '0;
      llr_address <= '0;
      llr_write_data <= '0;
      llr_write_mask <= '0;
      ext_a_request <= '0;
      ext_a_write <= '0;
      ext_a_address <= '0;
      ext_a_write_data <= '0;
      ext_a_write_mask <= '0;
      ext_b_request <= '0;
      ext_b_write <= '0;
      ext_b_address <= '0;
      ext_b_write_data <= '0;
      ext_b_write_mask <= '0;
    end else begin
      llr_request <= llr_request_next;
      llr_write <= llr_write_next;
      llr_address <= llr_address_next;
      llr_write_data <= llr_write_data_next;
      llr_write_mask <= llr_write_mask_next;
      ext_a_request <= ext_a_request_next;
      ext_a_write <= ext_a_write_next;
      ext_a_address <= {ext_a_address_next, ext_a_address_next};
      ext_a_write_data <= ext_a_write_data_next;
      ext_a_write_mask <= {ext_a_write_mask_next, ext_a_write_mask_next};
      ext_b_request <= ext_b_request_next;
      ext_b_write <= ext_b_write_next;
      ext_b_address <= ext_b_address_next;
      ext_b_write_data <= ext_b_write_data_next;
      ext_b_write_mask <= {ext_b_write_mask_next, ext_b_write_mask_next};
    end
  end

  // Checks

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      // Both cores take different banks in either order
      if (read_active && CORES == 2) begin
        assert (pair_of(read_step + 10'd512) == (pair_of(read_step) ^ 10'd512))
          else $error("bank_xbar: cores %0d and %0d share a bank", read_step, read_step + 10'd512);
      end
      if (CORES == 2) begin
        assert (core_out_valid[0] == core_out_valid[CORES - 1] && core_out_step[0] == core_out_step[CORES - 1])
          else $error("bank_xbar: cores out of lockstep");
      end
      assert ($countones({r1_valid, a1_valid, sign_request, copy_request}) <= 1)
        else $error("bank_xbar: two sources on port A");
      assert ($countones({w1_valid, a1_valid, sign_request}) <= 1)
        else $error("bank_xbar: two sources on port B");
      assert (!(r1_valid && duo_accept))
        else $error("bank_xbar: duo write during a core read");
      assert (!(w1_valid && d1_valid))
        else $error("bank_xbar: duo write during a core write");
    end
  end

endmodule
