// Port B requesters of tdec

module requesters (
  input logic       core_rst_n,
  input logic       core_clock_enable,
  input logic       half_start,
  input logic       core_in_valid,
  input logic       reest_clock_enable,
  input logic       reest_start,
  input logic       reest_done,
  input logic       app_request,
  input logic       sign_request
);

  // Start in the first cycle of a core reset
`ifndef FREE_START
  reset_first u_reset_first (
    .rst_n (core_rst_n)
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

  // Count the sign reads as mutant 5's proof does, and keep them inside OUTPUT_WAIT
  logic output_held;

  assign output_held = u_output_phase.invariant && (!sign_request || state == OUTPUT_WAIT);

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

// Attach the checks to the decoder
bind tdec output_phase u_output_phase (.*);
bind tdec requesters u_requesters (.*);
