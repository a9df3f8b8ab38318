// Both cores' results in step

module lockstep (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clock_enable,
  input  logic            start,
  input  logic            interleaved,
  input  logic            first_iteration,
  input  logic            last_iteration,
  input  logic            in_valid,
  input  logic [1:0][6:0] in_la,
  input  logic [1:0][6:0] in_lb,
  input  logic [1:0][6:0] in_lp,
  input  logic [1:0][6:0] in_apriori_01,
  input  logic [1:0][6:0] in_apriori_10,
  input  logic [1:0][6:0] in_apriori_11,
  output logic            result_valid
);

  logic [1:0]       out_valid;
  logic [1:0][63:0] alpha;
  logic [1:0]       alpha_valid;
  logic [1:0][63:0] beta;
  logic [1:0]       beta_valid;

  // Both cores as in tdec, with scan_en at 0 (the interface document, section Ports: 0 in
  // functional operation)
  siso_core #(
    .STEPS (512),
    .FIRST (1),
    .LAST  (0)
  ) u_core0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .clock_enable    (clock_enable),
    .scan_enable     (1'b0),
    .start           (start),
    .interleaved     (interleaved),
    .first_iteration (first_iteration),
    .last_iteration  (last_iteration),
    .in_valid        (in_valid),
    .in_la           (in_la[0]),
    .in_lb           (in_lb[0]),
    .in_lp           (in_lp[0]),
    .in_apriori_01   (in_apriori_01[0]),
    .in_apriori_10   (in_apriori_10[0]),
    .in_apriori_11   (in_apriori_11[0]),
    .out_valid       (out_valid[0]),
    .out_step        (),
    .out_x0          (),
    .out_x1          (),
    .out_x2          (),
    .out_papp        (),
    .done            (),
    .alpha_out       (alpha[0]),
    .alpha_out_valid (alpha_valid[0]),
    .alpha_in        (alpha[1]),
    .alpha_in_valid  (alpha_valid[1]),
    .beta_out        (beta[0]),
    .beta_out_valid  (beta_valid[0]),
    .beta_in         (beta[1]),
    .beta_in_valid   (beta_valid[1])
  );

`ifdef MUTANT
  siso_core_mutant #(
`else
  siso_core #(
`endif
    .STEPS (512),
    .FIRST (0),
    .LAST  (1)
  ) u_core1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .clock_enable    (clock_enable),
    .scan_enable     (1'b0),
    .start           (start),
    .interleaved     (interleaved),
    .first_iteration (first_iteration),
    .last_iteration  (last_iteration),
    .in_valid        (in_valid),
    .in_la           (in_la[1]),
    .in_lb           (in_lb[1]),
    .in_lp           (in_lp[1]),
    .in_apriori_01   (in_apriori_01[1]),
    .in_apriori_10   (in_apriori_10[1]),
    .in_apriori_11   (in_apriori_11[1]),
    .out_valid       (out_valid[1]),
    .out_step        (),
    .out_x0          (),
    .out_x1          (),
    .out_x2          (),
    .out_papp        (),
    .done            (),
    .alpha_out       (alpha[1]),
    .alpha_out_valid (alpha_valid[1]),
    .alpha_in        (alpha[0]),
    .alpha_in_valid  (alpha_valid[0]),
    .beta_out        (beta[1]),
    .beta_out_valid  (beta_valid[1]),
    .beta_in         (beta[0]),
    .beta_in_valid   (beta_valid[0])
  );

  // Show core 0's result-valid, or core 1's in the copy built with CORE1
`ifdef CORE1
  assign result_valid = out_valid[1];
`else
  assign result_valid = out_valid[0];
`endif

endmodule
