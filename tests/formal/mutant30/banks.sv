// Crossbar and extrinsic banks as in tdec

module banks (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  half_start,
  input  logic                  half_interleaved,
  input  logic                  half_zero_apriori,
  input  logic                  half_last_iteration,
  output logic                  half_done,
  output logic                  core_in_valid,
  output logic [1:0][6:0]       core_in_la,
  output logic [1:0][6:0]       core_in_lb,
  output logic [1:0][6:0]       core_in_lp,
  output logic [1:0][6:0]       core_in_apriori_01,
  output logic [1:0][6:0]       core_in_apriori_10,
  output logic [1:0][6:0]       core_in_apriori_11,
  input  logic [1:0]            core_out_valid,
  input  logic [1:0][9:0]       core_out_step,
  input  logic [1:0][6:0]       core_out_x0,
  input  logic [1:0][6:0]       core_out_x1,
  input  logic [1:0][6:0]       core_out_x2,
  input  logic [1:0][3:0]       core_out_papp,
  input  logic [1:0]            core_done,
  input  logic                  copy_request,
  input  logic                  copy_write,
  input  logic [8:0]            copy_address,
  input  logic [1:0][23:0]      copy_write_data,
  output logic [1:0][23:0]      copy_read_data,
  input  logic                  duo_valid,
  output logic                  duo_ready,
  input  logic [8:0]            duo_index,
  input  logic [1:0][6:0]       duo_la,
  input  logic [1:0][6:0]       duo_lb,
  input  logic [1:0][6:0]       duo_lp,
  input  logic [1:0][6:0]       duo_lq,
  input  logic [1:0][3:0]       duo_write,
  output logic                  duo_idle,
  input  logic                  app_request,
  output logic                  app_ready,
  input  logic [8:0]            app_duo,
  output logic                  app_valid,
  output logic [1:0][31:0]      app_word,
  output logic [1:0][31:0]      app_q_word,
  input  logic                  sign_request,
  input  logic [9:0]            sign_address,
  output logic                  sign_valid,
  output logic [1:0][31:0]      sign_word,
  output logic [1:0]            llr_request,
  output logic [1:0]            llr_write,
  output logic [1:0][8:0]       llr_address,
  output logic [1:0][31:0]      llr_write_data,
  output logic [1:0][31:0]      llr_write_mask,
  input  logic [1:0][31:0]      llr_read_data,
  output logic                  reached
);

  logic [1:0]       ext_a_request;
  logic [1:0]       ext_a_write;
  logic [1:0][8:0]  ext_a_address;
  logic [1:0][31:0] ext_a_write_data;
  logic [1:0][31:0] ext_a_write_mask;
  logic [1:0][31:0] ext_a_read_data;
  logic [1:0]       ext_b_request;
  logic [1:0]       ext_b_write;
  logic [1:0][8:0]  ext_b_address;
  logic [1:0][31:0] ext_b_write_data;
  logic [1:0][31:0] ext_b_write_mask;
  logic [1:0][31:0] ext_b_read_data;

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

`ifdef MUTANT
  sram_ext_mutant u_ext0 (
`else
  sram_ext u_ext0 (
`endif
    .clk          (clk),
    .a_request    (ext_a_request[0]),
    .a_write      (ext_a_write[0]),
    .a_address    (ext_a_address[0]),
    .a_write_data (ext_a_write_data[0]),
    .a_write_mask (ext_a_write_mask[0]),
    .a_read_data  (ext_a_read_data[0]),
    .b_request    (ext_b_request[0]),
    .b_write      (ext_b_write[0]),
    .b_address    (ext_b_address[0]),
    .b_write_data (ext_b_write_data[0]),
    .b_write_mask (ext_b_write_mask[0]),
    .b_read_data  (ext_b_read_data[0])
  );

  sram_ext u_ext1 (
    .clk          (clk),
    .a_request    (ext_a_request[1]),
    .a_write      (ext_a_write[1]),
    .a_address    (ext_a_address[1]),
    .a_write_data (ext_a_write_data[1]),
    .a_write_mask (ext_a_write_mask[1]),
    .a_read_data  (ext_a_read_data[1]),
    .b_request    (ext_b_request[1]),
    .b_write      (ext_b_write[1]),
    .b_address    (ext_b_address[1]),
    .b_write_data (ext_b_write_data[1]),
    .b_write_mask (ext_b_write_mask[1]),
    .b_read_data  (ext_b_read_data[1])
  );

  // Keep port B's core writes out of the cycles of its Q and sign reads, in the original copy.
  // This is the lemma that the requesters task proves, and no other rule is assumed.
`ifndef MUTANT
`ifndef FREE_MEET
  assumed_low u_rule (
    .value (u_xbar.w1_valid && (u_xbar.a1_valid || sign_request))
  );
`endif
`endif

  // Note a Q read that follows a port B write to bank 0
  logic written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (ext_b_request[0] && ext_b_write[0]) begin
      written <= 1'b1;
    end
  end

  assign reached = written && app_valid;

endmodule
