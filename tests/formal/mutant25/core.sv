// Core 1 schedule checks

// Swap in the mutant core 1
config mutant;
  design tdec;
  instance tdec.g_core1.u_core1 use siso_core_mutant;
endconfig

module core1_schedule;

  // Show the result fields only with a valid result, as the crossbar takes them
  logic [6:0] out_x0;
  logic [6:0] out_x1;
  logic [6:0] out_x2;
  logic [3:0] out_papp;

  assign out_x0 = g_core1.u_core1.out_valid ? g_core1.u_core1.out_x0 : '0;
  assign out_x1 = g_core1.u_core1.out_valid ? g_core1.u_core1.out_x1 : '0;
  assign out_x2 = g_core1.u_core1.out_valid ? g_core1.u_core1.out_x2 : '0;
  assign out_papp = g_core1.u_core1.out_valid ? g_core1.u_core1.out_papp : '0;

  // Schedule invariants of one copy, proved together with the outputs. The window load, the
  // beta sample and the results are decoded from the same count as the count itself.
  logic [9:0] count;
  logic       schedule;

  assign count = g_core1.u_core1.count;
  assign schedule = (count != 10'd37 || g_core1.u_core1.backward_load[7:0] == 8'hFF)
                 && (!g_core1.u_core1.backward_sample || count >= 10'd69)
                 && (!g_core1.u_core1.out_valid || count >= 10'd41);

  // Counts up to which a stage of the backward pass may differ between the copies. Core 1's
  // first window load at count 37 replaces the backward metrics, and the stages behind them
  // take one count each, so every stage is equal again by the first result at count 41.
  logic stack_quiet;
  logic branch_quiet;
  logic stage_quiet;
  logic systematic_stage_quiet;
  logic systematic_quiet;
  logic metric_quiet;
  logic sample_quiet;
  logic total_quiet;
  logic ratio_quiet;
  logic field_quiet;

  assign stack_quiet = count == 10'd0;
  assign branch_quiet = count <= 10'd1;
  assign stage_quiet = count <= 10'd2;
  assign systematic_stage_quiet = count <= 10'd3;
  assign systematic_quiet = count <= 10'd4;
  assign metric_quiet = count <= 10'd37;
  assign sample_quiet = count <= 10'd38 && !g_core1.u_core1.u_backward_normalize.stage_enable;
  assign total_quiet = count <= 10'd38;
  assign ratio_quiet = count <= 10'd39;
  assign field_quiet = count <= 10'd40;

endmodule

// Attach the checks to the decoder
bind tdec core1_schedule u_schedule ();
