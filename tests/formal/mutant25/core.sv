// Core 1 as in tdec

module core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_enable,
  input  logic        start,
  input  logic        interleaved,
  input  logic        first_iteration,
  input  logic        last_iteration,
  input  logic        in_valid,
  input  logic [6:0]  in_la,
  input  logic [6:0]  in_lb,
  input  logic [6:0]  in_lp,
  input  logic [6:0]  in_apriori_01,
  input  logic [6:0]  in_apriori_10,
  input  logic [6:0]  in_apriori_11,
  output logic        out_valid,
  output logic [9:0]  out_step,
  output logic [6:0]  out_x0,
  output logic [6:0]  out_x1,
  output logic [6:0]  out_x2,
  output logic [3:0]  out_papp,
  output logic        done,
  output logic [63:0] alpha_out,
  output logic        alpha_out_valid,
  input  logic [63:0] alpha_in,
  input  logic        alpha_in_valid,
  output logic [63:0] beta_out,
  output logic        beta_out_valid,
  input  logic [63:0] beta_in,
  input  logic        beta_in_valid,
  output logic        schedule,
  output logic        stack_quiet,
  output logic        branch_quiet,
  output logic        metric_quiet,
  output logic        sample_quiet,
  output logic        total_quiet,
  output logic        ratio_quiet,
  output logic        field_quiet,
  output logic        stage_quiet,
  output logic        systematic_stage_quiet,
  output logic        systematic_quiet
);

  logic [6:0] x0;
  logic [6:0] x1;
  logic [6:0] x2;
  logic [3:0] papp;

  // Core 1 with scan_en at 0 (the interface document, section Ports: 0 in functional operation)
`ifdef MUTANT
  siso_core_mutant #(
`else
  siso_core #(
`endif
    .STEPS (512),
    .FIRST (0),
    .LAST  (1)
  ) u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .clock_enable    (clock_enable),
    .scan_enable     (1'b0),
    .start           (start),
    .interleaved     (interleaved),
    .first_iteration (first_iteration),
    .last_iteration  (last_iteration),
    .in_valid        (in_valid),
    .in_la           (in_la),
    .in_lb           (in_lb),
    .in_lp           (in_lp),
    .in_apriori_01   (in_apriori_01),
    .in_apriori_10   (in_apriori_10),
    .in_apriori_11   (in_apriori_11),
    .out_valid       (out_valid),
    .out_step        (out_step),
    .out_x0          (x0),
    .out_x1          (x1),
    .out_x2          (x2),
    .out_papp        (papp),
    .done            (done),
    .alpha_out       (alpha_out),
    .alpha_out_valid (alpha_out_valid),
    .alpha_in        (alpha_in),
    .alpha_in_valid  (alpha_in_valid),
    .beta_out        (beta_out),
    .beta_out_valid  (beta_out_valid),
    .beta_in         (beta_in),
    .beta_in_valid   (beta_in_valid)
  );

  // Show the result fields only with a valid result, as the crossbar takes them
  assign out_x0 = out_valid ? x0 : '0;
  assign out_x1 = out_valid ? x1 : '0;
  assign out_x2 = out_valid ? x2 : '0;
  assign out_papp = out_valid ? papp : '0;

  // Schedule invariants of one copy, proved together with the outputs. The window load, the
  // beta sample and the results are decoded from the same count as the count itself.
  logic [9:0] count;

  assign count = u_core.count;
  assign schedule = (count != 10'd37 || u_core.backward_load[7:0] == 8'hFF)
                 && (!u_core.backward_sample || count >= 10'd69)
                 && (!out_valid || count >= 10'd41);

  // Counts up to which a stage of the backward pass may differ between the copies. Core 1's
  // first window load at count 37 replaces the backward metrics, and the stages behind them
  // take one count each, so every stage is equal again by the first result at count 41.
  assign stack_quiet = count == 10'd0;
  assign branch_quiet = count <= 10'd1;
  assign stage_quiet = count <= 10'd2;
  assign systematic_stage_quiet = count <= 10'd3;
  assign systematic_quiet = count <= 10'd4;
  assign metric_quiet = count <= 10'd37;
  assign sample_quiet = count <= 10'd38 && !u_core.u_backward_normalize.stage_enable;
  assign total_quiet = count <= 10'd38;
  assign ratio_quiet = count <= 10'd39;
  assign field_quiet = count <= 10'd40;

endmodule
