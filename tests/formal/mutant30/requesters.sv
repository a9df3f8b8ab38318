// Port B requesters as in tdec

module requesters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic [2:0]       iterations_pass1,
  input  logic [2:0]       iterations_pass2,
  input  logic [7:0]       erase_threshold_in,
  input  logic [7:0]       estimator_gain_in,
  input  logic             config_valid,
  input  logic             block_start,
  input  logic             data_start,
  input  logic             data_end,
  input  logic             framing,
  input  logic             demap_done,
  input  logic             underfill,
  input  logic             overfill,
  input  logic [12:0]      symbol1_position,
  input  logic [1:0][63:0] store_read_data,
  input  logic             car_ready,
  input  logic [63:0]      alpha_in,
  input  logic             alpha_in_valid,
  input  logic [63:0]      beta_in,
  input  logic             beta_in_valid,
  input  logic             other_out_valid,
  input  logic [9:0]       other_out_step,
  input  logic [6:0]       other_out_x0,
  input  logic [6:0]       other_out_x1,
  input  logic [6:0]       other_out_x2,
  input  logic [3:0]       other_out_papp,
  input  logic             other_done,
  input  logic             copy_request,
  input  logic             copy_write,
  input  logic [8:0]       copy_address,
  input  logic [1:0][23:0] copy_write_data,
  input  logic             duo_valid,
  input  logic [8:0]       duo_index,
  input  logic [1:0][6:0]  duo_la,
  input  logic [1:0][6:0]  duo_lb,
  input  logic [1:0][6:0]  duo_lp,
  input  logic [1:0][6:0]  duo_lq,
  input  logic [1:0][3:0]  duo_write,
  input  logic [1:0][31:0] llr_read_data,
  input  logic [1:0][31:0] ext_a_read_data,
  input  logic [1:0][31:0] ext_b_read_data,
  input  logic             mac_ready
);

  // Sequencer
  logic [7:0]       block_erase_threshold;
  logic [7:0]       block_estimator_gain;
  logic             reest_clock_enable;
  logic             reest_start;
  logic             reest_done;
  logic [3:0]       erased;
  logic             core_clock_enable;
  logic             half_start;
  logic             half_interleaved;
  logic             half_first_iteration;
  logic             half_last_iteration;
  logic             half_zero_apriori;
  logic             half_done;
  logic             duo_idle;
  logic             output_start;
  logic [7:0]       output_status;
  logic             output_done;

  sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .iterations_pass1     (iterations_pass1),
    .iterations_pass2     (iterations_pass2),
    .erase_threshold_in   (erase_threshold_in),
    .estimator_gain_in    (estimator_gain_in),
    .config_valid         (config_valid),
    .status_send          (),
    .status_byte          (),
    .block_count          (),
    .erase_threshold      (block_erase_threshold),
    .estimator_gain       (block_estimator_gain),
    .accept_enable        (),
    .reopen               (),
    .reestimate           (),
    .block_start          (block_start),
    .data_start           (data_start),
    .data_end             (data_end),
    .framing              (framing),
    .demap_clock_enable   (),
    .demap_start          (),
    .demap_finish         (),
    .demap_done           (demap_done),
    .underfill            (underfill),
    .overfill             (overfill),
    .reest_clock_enable   (reest_clock_enable),
    .reest_start          (reest_start),
    .reest_done           (reest_done),
    .erased               (erased),
    .core_clock_enable    (core_clock_enable),
    .half_start           (half_start),
    .half_interleaved     (half_interleaved),
    .half_first_iteration (half_first_iteration),
    .half_last_iteration  (half_last_iteration),
    .half_zero_apriori    (half_zero_apriori),
    .half_done            (half_done),
    .duo_idle             (duo_idle),
    .output_start         (output_start),
    .output_status        (output_status),
    .output_done          (output_done)
  );

  // Re-estimator
  logic             app_request;
  logic             app_ready;
  logic [8:0]       app_duo;
  logic             app_valid;
  logic [1:0][31:0] app_word;
  logic [1:0][31:0] app_q_word;

  reestimator u_reestimator (
    .clk               (clk),
    .rst_n             (rst_n),
    .clock_enable      (reest_clock_enable),
    .scan_enable       (scan_enable),
    .start             (reest_start),
    .done              (reest_done),
    .erase_threshold   (block_erase_threshold),
    .estimator_gain    (block_estimator_gain),
    .symbol1_position  (symbol1_position),
    .store_request     (),
    .store_write       (),
    .store_address     (),
    .store_write_data  (),
    .store_write_mask  (),
    .store_read_data   (store_read_data),
    .app_request       (app_request),
    .app_ready         (app_ready),
    .app_duo           (app_duo),
    .app_valid         (app_valid),
    .app_word          (app_word),
    .app_q_word        (app_q_word),
    .car_valid         (),
    .car_ready         (car_ready),
    .car_symbol        (),
    .car_y             (),
    .car_h             (),
    .car_noise         (),
    .car_load          (),
    .car_erase         (),
    .erased            (erased)
  );

  // Core 0, whose results the crossbar writes. Core 1's results are free.
  logic                  core_in_valid;
  logic [1:0][6:0]       core_in_la;
  logic [1:0][6:0]       core_in_lb;
  logic [1:0][6:0]       core_in_lp;
  logic [1:0][6:0]       core_in_apriori_01;
  logic [1:0][6:0]       core_in_apriori_10;
  logic [1:0][6:0]       core_in_apriori_11;
  logic [1:0]            core_out_valid;
  logic [1:0][9:0]       core_out_step;
  logic [1:0][6:0]       core_out_x0;
  logic [1:0][6:0]       core_out_x1;
  logic [1:0][6:0]       core_out_x2;
  logic [1:0][3:0]       core_out_papp;
  logic [1:0]            core_done;

  siso_core #(
    .STEPS (512),
    .FIRST (1),
    .LAST  (0)
  ) u_core0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .clock_enable    (core_clock_enable),
    .scan_enable     (scan_enable),
    .start           (half_start),
    .interleaved     (half_interleaved),
    .first_iteration (half_first_iteration),
    .last_iteration  (half_last_iteration),
    .in_valid        (core_in_valid),
    .in_la           (core_in_la[0]),
    .in_lb           (core_in_lb[0]),
    .in_lp           (core_in_lp[0]),
    .in_apriori_01   (core_in_apriori_01[0]),
    .in_apriori_10   (core_in_apriori_10[0]),
    .in_apriori_11   (core_in_apriori_11[0]),
    .out_valid       (core_out_valid[0]),
    .out_step        (core_out_step[0]),
    .out_x0          (core_out_x0[0]),
    .out_x1          (core_out_x1[0]),
    .out_x2          (core_out_x2[0]),
    .out_papp        (core_out_papp[0]),
    .done            (core_done[0]),
    .alpha_out       (),
    .alpha_out_valid (),
    .alpha_in        (alpha_in),
    .alpha_in_valid  (alpha_in_valid),
    .beta_out        (),
    .beta_out_valid  (),
    .beta_in         (beta_in),
    .beta_in_valid   (beta_in_valid)
  );

  assign core_out_valid[1] = other_out_valid;
  assign core_out_step[1] = other_out_step;
  assign core_out_x0[1] = other_out_x0;
  assign core_out_x1[1] = other_out_x1;
  assign core_out_x2[1] = other_out_x2;
  assign core_out_papp[1] = other_out_papp;
  assign core_done[1] = other_done;

  // Crossbar
  logic             sign_request;
  logic [9:0]       sign_address;
  logic             sign_valid;
  logic [1:0][31:0] sign_word;

  bank_xbar #(
    .CORES (2)
  ) u_xbar (
    .clk                 (clk),
    .rst_n               (rst_n),
    .half_start          (half_start),
    .half_interleaved    (half_interleaved),
    .half_zero_apriori   (half_zero_apriori),
    .half_last_iteration (half_last_iteration),
    .half_done           (half_done),
    .core_in_valid       (core_in_valid),
    .core_in_la          (core_in_la),
    .core_in_lb          (core_in_lb),
    .core_in_lp          (core_in_lp),
    .core_in_apriori_01  (core_in_apriori_01),
    .core_in_apriori_10  (core_in_apriori_10),
    .core_in_apriori_11  (core_in_apriori_11),
    .core_out_valid      (core_out_valid),
    .core_out_step       (core_out_step),
    .core_out_x0         (core_out_x0),
    .core_out_x1         (core_out_x1),
    .core_out_x2         (core_out_x2),
    .core_out_papp       (core_out_papp),
    .core_done           (core_done),
    .copy_request        (copy_request),
    .copy_write          (copy_write),
    .copy_address        (copy_address),
    .copy_write_data     (copy_write_data),
    .copy_read_data      (),
    .duo_valid           (duo_valid),
    .duo_ready           (),
    .duo_index           (duo_index),
    .duo_la              (duo_la),
    .duo_lb              (duo_lb),
    .duo_lp              (duo_lp),
    .duo_lq              (duo_lq),
    .duo_write           (duo_write),
    .duo_idle            (duo_idle),
    .app_request         (app_request),
    .app_ready           (app_ready),
    .app_duo             (app_duo),
    .app_valid           (app_valid),
    .app_word            (app_word),
    .app_q_word          (app_q_word),
    .sign_request        (sign_request),
    .sign_address        (sign_address),
    .sign_valid          (sign_valid),
    .sign_word           (sign_word),
    .llr_request         (),
    .llr_write           (),
    .llr_address         (),
    .llr_write_data      (),
    .llr_write_mask      (),
    .llr_read_data       (llr_read_data),
    .ext_a_request       (),
    .ext_a_write         (),
    .ext_a_address       (),
    .ext_a_write_data    (),
    .ext_a_write_mask    (),
    .ext_a_read_data     (ext_a_read_data),
    .ext_b_request       (),
    .ext_b_write         (),
    .ext_b_address       (),
    .ext_b_write_data    (),
    .ext_b_write_mask    (),
    .ext_b_read_data     (ext_b_read_data)
  );

  // Output unit
  output_unit u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (output_start),
    .status       (output_status),
    .done         (output_done),
    .sign_request (sign_request),
    .sign_address (sign_address),
    .sign_valid   (sign_valid),
    .sign_word    (sign_word),
    .mac_valid    (),
    .mac_ready    (mac_ready),
    .mac_data     (),
    .mac_last     (),
    .mac_status   ()
  );

  // Start in the first cycle of a core reset
`ifndef FREE_START
  reset_first u_reset_first (
    .rst_n (rst_n)
  );
`endif

  // Invariants proved together with the lemma, which alone is not inductive
  localparam logic [3:0] PASS_START = 4'd5;
  localparam logic [3:0] PASS_WAIT = 4'd6;
  localparam logic [3:0] REEST_WAIT = 4'd8;
  localparam logic [3:0] REEST_DRAIN = 4'd9;
  localparam logic [3:0] OUTPUT_WAIT = 4'd10;

  logic [3:0] state;
  logic [9:0] count;
  logic [9:0] read_step;
  logic [2:0] read_valid;
  logic       sweep_idle;
  logic       core_held;
  logic       sweep_held;
  logic       pass_held;
  logic       reestimate_held;

  assign state = u_sequencer.state;
  assign count = u_core0.count;
  assign read_step = u_xbar.read_step;
  assign read_valid = u_xbar.r_valid;
  assign sweep_idle = !u_xbar.read_active && read_valid == 3'd0 && !core_in_valid;

  // Tie core 0's flags to its count, which starts with the first input and ends at done
  assign core_held = count <= 10'd553
                   && u_core0.running == (count != 10'd0)
                   && u_core0.out_valid == (count >= 10'd41 && count < 10'd553)
                   && u_core0.done == (count == 10'd553);

  // Tie the sweep to core 0's count. The core counts five cycles behind the read step, and its
  // last input comes at count 511.
  assign sweep_held = u_xbar.read_active
                    ? (read_step <= 10'd511
                       && read_valid == {read_step >= 10'd3, read_step >= 10'd2, read_step >= 10'd1}
                       && core_in_valid == (read_step >= 10'd4)
                       && count == ((read_step >= 10'd5) ? read_step - 10'd4 : 10'd0))
                    : (sweep_idle
                       ? (count == 10'd0 || count >= 10'd512)
                       : (count >= 10'd508 && count <= 10'd511 && core_in_valid
                          && read_valid == {count <= 10'd510, count <= 10'd509, count <= 10'd508}));

  // Keep core 0 and the sweep inside a pass, with the core clock enabled
  assign pass_held = state <= OUTPUT_WAIT
                   && ((state == PASS_START || state == PASS_WAIT)
                       ? core_clock_enable
                       : (count == 10'd0 && sweep_idle && !half_start))
                   && (state != PASS_START || (count == 10'd0 && sweep_idle))
                   && (!half_start || (state == PASS_WAIT && count == 10'd0 && sweep_idle))
                   && (!u_xbar.w1_valid || state == PASS_WAIT);

  // Keep the Q reads inside REEST_WAIT, where the re-estimator is active
  assign reestimate_held = (!app_request || u_reestimator.active)
                         && (!u_reestimator.active
                             || (state == REEST_WAIT && reest_clock_enable && !reest_done))
                         && (!reest_start
                             || (state == REEST_WAIT && u_sequencer.settle == 2'd3 && reest_clock_enable))
                         && (!u_xbar.a1_valid || state == REEST_WAIT || state == REEST_DRAIN);

  // Count the sign reads as mutant 5's proof does. Those issued equal the responses taken plus
  // those in flight, and outside the output phase nothing is left to send.
  logic [9:0] issued;
  logic [9:0] received;
  logic [9:0] in_flight;
  logic       counted;
  logic       quiet;
  logic       last_held;
  logic       outside_output;
  logic       output_held;

  assign issued = {1'b0, u_output.read_word, u_output.read_slot};
  assign received = {1'b0, u_output.response_word, u_output.response_slot};
  assign in_flight = 10'(sign_request) + 10'(u_xbar.s_valid[0]) + 10'(u_xbar.s_valid[1])
                   + 10'(u_xbar.s_valid[2]) + 10'(sign_valid);
  assign counted = u_output.reading ? (received + in_flight == issued)
                                    : (received + in_flight == 10'd0 || received + in_flight == 10'd512);
  assign quiet = !u_output.reading && received + in_flight == 10'd0;
  assign last_held = (u_output.mac_valid && u_output.mac_last) || (u_output.pending_valid && u_output.pending_last)
                   || output_done;
  assign outside_output = state != OUTPUT_WAIT && !output_start;
  assign output_held = counted
                     && (!outside_output || (quiet && !u_output.mac_valid && !u_output.pending_valid && !output_done))
                     && (!last_held || quiet)
                     && (!output_start || (state == OUTPUT_WAIT && quiet))
                     && (!sign_request || state == OUTPUT_WAIT);

  // Check that no core write on port B meets a Q read or a sign read
  logic meet;

  assign meet = u_xbar.w1_valid && (u_xbar.a1_valid || sign_request);

  reached_high u_reach (
    .value (u_xbar.w1_valid)
  );

  asserted_low u_property (
    .value (meet || !(core_held && sweep_held && pass_held && reestimate_held && output_held))
  );

endmodule
