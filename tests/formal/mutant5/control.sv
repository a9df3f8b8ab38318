// Sequencer, output unit and crossbar as in tdec

module control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       iterations_pass1,
  input  logic [2:0]       iterations_pass2,
  input  logic [7:0]       erase_threshold_in,
  input  logic [7:0]       estimator_gain_in,
  input  logic             config_valid,
  output logic             status_send,
  output logic [7:0]       status_byte,
  output logic [7:0]       block_count,
  output logic [7:0]       erase_threshold,
  output logic [7:0]       estimator_gain,
  output logic             accept_enable,
  output logic             reopen,
  output logic             reestimate,
  input  logic             block_start,
  input  logic             data_start,
  input  logic             data_end,
  input  logic             framing,
  output logic             demap_clock_enable,
  output logic             demap_start,
  output logic             demap_finish,
  input  logic             demap_done,
  input  logic             underfill,
  input  logic             overfill,
  output logic             reest_clock_enable,
  output logic             reest_start,
  input  logic             reest_done,
  input  logic [3:0]       erased,
  output logic             core_clock_enable,
  output logic             half_start,
  output logic             half_interleaved,
  output logic             half_first_iteration,
  output logic             half_last_iteration,
  output logic             core_in_valid,
  output logic [1:0][6:0]  core_in_la,
  output logic [1:0][6:0]  core_in_lb,
  output logic [1:0][6:0]  core_in_lp,
  output logic [1:0][6:0]  core_in_apriori_01,
  output logic [1:0][6:0]  core_in_apriori_10,
  output logic [1:0][6:0]  core_in_apriori_11,
  input  logic [1:0]       core_out_valid,
  input  logic [1:0][9:0]  core_out_step,
  input  logic [1:0][6:0]  core_out_x0,
  input  logic [1:0][6:0]  core_out_x1,
  input  logic [1:0][6:0]  core_out_x2,
  input  logic [1:0][3:0]  core_out_papp,
  input  logic [1:0]       core_done,
  input  logic             copy_request,
  input  logic             copy_write,
  input  logic [8:0]       copy_address,
  input  logic [1:0][23:0] copy_write_data,
  output logic [1:0][23:0] copy_read_data,
  input  logic             duo_valid,
  output logic             duo_ready,
  input  logic [8:0]       duo_index,
  input  logic [1:0][6:0]  duo_la,
  input  logic [1:0][6:0]  duo_lb,
  input  logic [1:0][6:0]  duo_lp,
  input  logic [1:0][6:0]  duo_lq,
  input  logic [1:0][3:0]  duo_write,
  input  logic             app_request,
  output logic             app_ready,
  input  logic [8:0]       app_duo,
  output logic             app_valid,
  output logic [1:0][31:0] app_word,
  output logic [1:0][31:0] app_q_word,
  output logic [1:0]       llr_request,
  output logic [1:0]       llr_write,
  output logic [1:0][8:0]  llr_address,
  output logic [1:0][31:0] llr_write_data,
  output logic [1:0][31:0] llr_write_mask,
  input  logic [1:0][31:0] llr_read_data,
  output logic [1:0]       ext_a_request,
  output logic [1:0]       ext_a_write,
  output logic [1:0][8:0]  ext_a_address,
  output logic [1:0][31:0] ext_a_write_data,
  output logic [1:0][31:0] ext_a_write_mask,
  input  logic [1:0][31:0] ext_a_read_data,
  output logic [1:0]       ext_b_request,
  output logic [1:0]       ext_b_write,
  output logic [1:0][8:0]  ext_b_address,
  output logic [1:0][31:0] ext_b_write_data,
  output logic [1:0][31:0] ext_b_write_mask,
  input  logic [1:0][31:0] ext_b_read_data,
  output logic             mac_valid,
  input  logic             mac_ready,
  output logic [31:0]      mac_data,
  output logic             mac_last,
  output logic [7:0]       mac_status,
  output logic             invariant,
  output logic             outside_output
);

  logic             half_zero_apriori;
  logic             half_done;
  logic             duo_idle;
  logic             output_start;
  logic [7:0]       output_status;
  logic             output_done;
  logic             sign_request;
  logic [9:0]       sign_address;
  logic             sign_valid;
  logic [1:0][31:0] sign_word;

`ifdef MUTANT
  sequencer_mutant u_sequencer (
`else
  sequencer u_sequencer (
`endif
    .clk                  (clk),
    .rst_n                (rst_n),
    .iterations_pass1     (iterations_pass1),
    .iterations_pass2     (iterations_pass2),
    .erase_threshold_in   (erase_threshold_in),
    .estimator_gain_in    (estimator_gain_in),
    .config_valid         (config_valid),
    .status_send          (status_send),
    .status_byte          (status_byte),
    .block_count          (block_count),
    .erase_threshold      (erase_threshold),
    .estimator_gain       (estimator_gain),
    .accept_enable        (accept_enable),
    .reopen               (reopen),
    .reestimate           (reestimate),
    .block_start          (block_start),
    .data_start           (data_start),
    .data_end             (data_end),
    .framing              (framing),
    .demap_clock_enable   (demap_clock_enable),
    .demap_start          (demap_start),
    .demap_finish         (demap_finish),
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
    .copy_read_data      (copy_read_data),
    .duo_valid           (duo_valid),
    .duo_ready           (duo_ready),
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
    .llr_request         (llr_request),
    .llr_write           (llr_write),
    .llr_address         (llr_address),
    .llr_write_data      (llr_write_data),
    .llr_write_mask      (llr_write_mask),
    .llr_read_data       (llr_read_data),
    .ext_a_request       (ext_a_request),
    .ext_a_write         (ext_a_write),
    .ext_a_address       (ext_a_address),
    .ext_a_write_data    (ext_a_write_data),
    .ext_a_write_mask    (ext_a_write_mask),
    .ext_a_read_data     (ext_a_read_data),
    .ext_b_request       (ext_b_request),
    .ext_b_write         (ext_b_write),
    .ext_b_address       (ext_b_address),
    .ext_b_write_data    (ext_b_write_data),
    .ext_b_write_mask    (ext_b_write_mask),
    .ext_b_read_data     (ext_b_read_data)
  );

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
    .mac_valid    (mac_valid),
    .mac_ready    (mac_ready),
    .mac_data     (mac_data),
    .mac_last     (mac_last),
    .mac_status   (mac_status)
  );

  // Invariants of the output phase, proved together with the outputs. The count of sign reads
  // issued equals the count of responses taken plus those in flight, and outside the output
  // phase the output unit has nothing left to send.
  localparam logic [3:0] OUTPUT_WAIT = 4'd10;

  logic [9:0] issued;
  logic [9:0] received;
  logic [9:0] in_flight;
  logic       counted;
  logic       quiet;
  logic       last_held;

  assign issued = {1'b0, u_output.read_word, u_output.read_slot};
  assign received = {1'b0, u_output.response_word, u_output.response_slot};
  assign in_flight = 10'(sign_request) + 10'(u_xbar.s_valid[0]) + 10'(u_xbar.s_valid[1])
                   + 10'(u_xbar.s_valid[2]) + 10'(sign_valid);
  assign counted = u_output.reading ? (received + in_flight == issued)
                                    : (received + in_flight == 10'd0 || received + in_flight == 10'd512);
  assign quiet = !u_output.reading && received + in_flight == 10'd0;
  assign last_held = (mac_valid && mac_last) || (u_output.pending_valid && u_output.pending_last) || output_done;
  assign outside_output = u_sequencer.state != OUTPUT_WAIT && !output_start;
  assign invariant = counted
                   && (!outside_output || (quiet && !mac_valid && !u_output.pending_valid && !output_done))
                   && (!last_held || quiet)
                   && (!output_start || (u_sequencer.state == OUTPUT_WAIT && quiet));

endmodule
