// Jellyfish-TDEC turbo decoder

module tdec #(
  parameter int CORES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // FFT port
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [63:0] fft_data,

  // MAC port
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic [31:0] mac_data,
  output logic        mac_last,
  output logic [7:0]  mac_status,

  // Register ring
  input  logic [7:0]  ring_in,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out,
  output logic        ring_out_start,

  // Scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if (CORES < 1 || CORES > 2) begin : g_cores_check
    $error("tdec: CORES must be 1 or 2");
  end

  localparam int STEPS = 1024 / CORES;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .scan_mode   (scan_mode),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // Ring node and crossings
  logic [2:0] ring_iterations_pass1;
  logic [2:0] ring_iterations_pass2;
  logic [7:0] ring_erase_threshold;
  logic [7:0] ring_estimator_gain;
  logic       ring_config_written;
  logic       ring_core_ready;
  logic [7:0] ring_status_byte;
  logic [7:0] ring_block_count;

  ring_node u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_rst_n),
    .ring_in          (ring_in),
    .ring_in_start    (ring_in_start),
    .ring_out         (ring_out),
    .ring_out_start   (ring_out_start),
    .iterations_pass1 (ring_iterations_pass1),
    .iterations_pass2 (ring_iterations_pass2),
    .erase_threshold  (ring_erase_threshold),
    .estimator_gain   (ring_estimator_gain),
    .config_written   (ring_config_written),
    .core_ready       (ring_core_ready),
    .status_byte      (ring_status_byte),
    .block_count      (ring_block_count)
  );

  logic [2:0] config_iterations_pass1;
  logic [2:0] config_iterations_pass2;
  logic [7:0] config_erase_threshold;
  logic [7:0] config_estimator_gain;
  logic       config_valid;
  logic       status_send;
  logic [7:0] status_byte;
  logic [7:0] block_count;

  cfg_sync u_cfg_sync (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_sync_rst_n),
    .scan_mode             (scan_mode),
    .core_async_rst_n      (rst_n),
    .ring_iterations_pass1 (ring_iterations_pass1),
    .ring_iterations_pass2 (ring_iterations_pass2),
    .ring_erase_threshold  (ring_erase_threshold),
    .ring_estimator_gain   (ring_estimator_gain),
    .ring_config_written   (ring_config_written),
    .ring_core_ready       (ring_core_ready),
    .ring_status_byte      (ring_status_byte),
    .ring_block_count      (ring_block_count),
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .iterations_pass1      (config_iterations_pass1),
    .iterations_pass2      (config_iterations_pass2),
    .erase_threshold       (config_erase_threshold),
    .estimator_gain        (config_estimator_gain),
    .config_valid          (config_valid),
    .status_send           (status_send),
    .status_byte           (status_byte),
    .block_count           (block_count)
  );

  // Sequencer
  logic [7:0] block_erase_threshold;
  logic [7:0] block_estimator_gain;
  logic       accept_enable;
  logic       reopen;
  logic       reestimate;
  logic       block_start;
  logic       data_start;
  logic       data_end;
  logic       framing;
  logic       demap_clock_enable;
  logic       demap_start;
  logic       demap_finish;
  logic       demap_done;
  logic       underfill;
  logic       overfill;
  logic       reest_clock_enable;
  logic       reest_start;
  logic       reest_done;
  logic [3:0] erased;
  logic       core_clock_enable;
  logic       half_start;
  logic       half_interleaved;
  logic       half_first_iteration;
  logic       half_last_iteration;
  logic       half_zero_apriori;
  logic       half_done;
  logic       duo_idle;
  logic       output_start;
  logic [7:0] output_status;
  logic       output_done;

  sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .iterations_pass1     (config_iterations_pass1),
    .iterations_pass2     (config_iterations_pass2),
    .erase_threshold_in   (config_erase_threshold),
    .estimator_gain_in    (config_estimator_gain),
    .config_valid         (config_valid),
    .status_send          (status_send),
    .status_byte          (status_byte),
    .block_count          (block_count),
    .erase_threshold      (block_erase_threshold),
    .estimator_gain       (block_estimator_gain),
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

  // Carrier store
  logic             store_request;
  logic             store_write;
  logic [8:0]       store_address;
  logic [1:0][63:0] store_write_data;
  logic [1:0][63:0] store_write_mask;
  logic [1:0][63:0] store_read_data;

  sram_carrier u_carrier0 (
    .clk        (clk),
    .request    (store_request),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data[0]),
    .write_mask (store_write_mask[0]),
    .read_data  (store_read_data[0])
  );

  sram_carrier u_carrier1 (
    .clk        (clk),
    .request    (store_request),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data[1]),
    .write_mask (store_write_mask[1]),
    .read_data  (store_read_data[1])
  );

  // Ingest
  logic             reest_store_request;
  logic             reest_store_write;
  logic [8:0]       reest_store_address;
  logic [1:0][63:0] reest_store_write_data;
  logic [1:0][63:0] reest_store_write_mask;
  logic             copy_request;
  logic             copy_write;
  logic [8:0]       copy_address;
  logic [1:0][23:0] copy_write_data;
  logic [1:0][23:0] copy_read_data;
  logic             reest_car_valid;
  logic             reest_car_ready;
  logic             reest_car_symbol;
  logic [1:0][17:0] reest_car_y;
  logic [1:0][17:0] reest_car_h;
  logic [1:0][5:0]  reest_car_noise;
  logic [1:0][3:0]  reest_car_load;
  logic [1:0]       reest_car_erase;
  logic             car_valid;
  logic             car_ready;
  logic             car_symbol;
  logic [1:0][17:0] car_y;
  logic [1:0][17:0] car_h;
  logic [1:0][5:0]  car_noise;
  logic [1:0][3:0]  car_load;
  logic [1:0]       car_erase;

  ingest u_ingest (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .fft_valid              (fft_valid),
    .fft_ready              (fft_ready),
    .fft_data               (fft_data),
    .accept_enable          (accept_enable),
    .reopen                 (reopen),
    .reestimate             (reestimate),
    .block_start            (block_start),
    .data_start             (data_start),
    .data_end               (data_end),
    .framing                (framing),
    .store_request          (store_request),
    .store_write            (store_write),
    .store_address          (store_address),
    .store_write_data       (store_write_data),
    .store_write_mask       (store_write_mask),
    .reest_store_request    (reest_store_request),
    .reest_store_write      (reest_store_write),
    .reest_store_address    (reest_store_address),
    .reest_store_write_data (reest_store_write_data),
    .reest_store_write_mask (reest_store_write_mask),
    .copy_request           (copy_request),
    .copy_write             (copy_write),
    .copy_address           (copy_address),
    .copy_write_data        (copy_write_data),
    .copy_read_data         (copy_read_data),
    .reest_car_valid        (reest_car_valid),
    .reest_car_ready        (reest_car_ready),
    .reest_car_symbol       (reest_car_symbol),
    .reest_car_y            (reest_car_y),
    .reest_car_h            (reest_car_h),
    .reest_car_noise        (reest_car_noise),
    .reest_car_load         (reest_car_load),
    .reest_car_erase        (reest_car_erase),
    .car_valid              (car_valid),
    .car_ready              (car_ready),
    .car_symbol             (car_symbol),
    .car_y                  (car_y),
    .car_h                  (car_h),
    .car_noise              (car_noise),
    .car_load               (car_load),
    .car_erase              (car_erase)
  );

  // Demapper
  logic             duo_valid;
  logic             duo_ready;
  logic [8:0]       duo_index;
  logic [1:0][6:0]  duo_la;
  logic [1:0][6:0]  duo_lb;
  logic [1:0][6:0]  duo_lp;
  logic [1:0][6:0]  duo_lq;
  logic [1:0][3:0]  duo_write;
  logic [12:0]      symbol1_position;

  demapper u_demapper (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clock_enable     (demap_clock_enable),
    .scan_enable      (scan_en),
    .start            (demap_start),
    .reestimate       (reestimate),
    .finish           (demap_finish),
    .car_valid        (car_valid),
    .car_ready        (car_ready),
    .car_symbol       (car_symbol),
    .car_y            (car_y),
    .car_h            (car_h),
    .car_noise        (car_noise),
    .car_load         (car_load),
    .car_erase        (car_erase),
    .duo_valid        (duo_valid),
    .duo_ready        (duo_ready),
    .duo_index        (duo_index),
    .duo_la           (duo_la),
    .duo_lb           (duo_lb),
    .duo_lp           (duo_lp),
    .duo_lq           (duo_lq),
    .duo_write        (duo_write),
    .done             (demap_done),
    .underfill        (underfill),
    .overfill         (overfill),
    .symbol1_position (symbol1_position)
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
    .rst_n             (core_rst_n),
    .clock_enable      (reest_clock_enable),
    .scan_enable       (scan_en),
    .start             (reest_start),
    .done              (reest_done),
    .erase_threshold   (block_erase_threshold),
    .estimator_gain    (block_estimator_gain),
    .symbol1_position  (symbol1_position),
    .store_request     (reest_store_request),
    .store_write       (reest_store_write),
    .store_address     (reest_store_address),
    .store_write_data  (reest_store_write_data),
    .store_write_mask  (reest_store_write_mask),
    .store_read_data   (store_read_data),
    .app_request       (app_request),
    .app_ready         (app_ready),
    .app_duo           (app_duo),
    .app_valid         (app_valid),
    .app_word          (app_word),
    .app_q_word        (app_q_word),
    .car_valid         (reest_car_valid),
    .car_ready         (reest_car_ready),
    .car_symbol        (reest_car_symbol),
    .car_y             (reest_car_y),
    .car_h             (reest_car_h),
    .car_noise         (reest_car_noise),
    .car_load          (reest_car_load),
    .car_erase         (reest_car_erase),
    .erased            (erased)
  );

  // SISO cores
  logic                  core_in_valid;
  logic [CORES-1:0][6:0] core_in_la;
  logic [CORES-1:0][6:0] core_in_lb;
  logic [CORES-1:0][6:0] core_in_lp;
  logic [CORES-1:0][6:0] core_in_apriori_01;
  logic [CORES-1:0][6:0] core_in_apriori_10;
  logic [CORES-1:0][6:0] core_in_apriori_11;
  logic [CORES-1:0]      core_out_valid;
  logic [CORES-1:0][9:0] core_out_step;
  logic [CORES-1:0][6:0] core_out_x0;
  logic [CORES-1:0][6:0] core_out_x1;
  logic [CORES-1:0][6:0] core_out_x2;
  logic [CORES-1:0][3:0] core_out_papp;
  logic [CORES-1:0]      core_done;
  logic [1:0][63:0]      alpha;
  logic [1:0]            alpha_valid;
  logic [1:0][63:0]      beta;
  logic [1:0]            beta_valid;

  siso_core #(
    .STEPS (STEPS),
    .FIRST (1),
    .LAST  (CORES == 1)
  ) u_core0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clock_enable    (core_clock_enable),
    .scan_enable     (scan_en),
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
    .alpha_out       (alpha[0]),
    .alpha_out_valid (alpha_valid[0]),
    .alpha_in        (alpha[1]),
    .alpha_in_valid  (alpha_valid[1]),
    .beta_out        (beta[0]),
    .beta_out_valid  (beta_valid[0]),
    .beta_in         (beta[1]),
    .beta_in_valid   (beta_valid[1])
  );

  if (CORES == 2) begin : g_core1
    siso_core #(
      .STEPS (STEPS),
      .FIRST (0),
      .LAST  (1)
    ) u_core1 (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .clock_enable    (core_clock_enable),
      .scan_enable     (scan_en),
      .start           (half_start),
      .interleaved     (half_interleaved),
      .first_iteration (half_first_iteration),
      .last_iteration  (half_last_iteration),
      .in_valid        (core_in_valid),
      .in_la           (core_in_la[CORES-1]),
      .in_lb           (core_in_lb[CORES-1]),
      .in_lp           (core_in_lp[CORES-1]),
      .in_apriori_01   (core_in_apriori_01[CORES-1]),
      .in_apriori_10   (core_in_apriori_10[CORES-1]),
      .in_apriori_11   (core_in_apriori_11[CORES-1]),
      .out_valid       (core_out_valid[CORES-1]),
      .out_step        (core_out_step[CORES-1]),
      .out_x0          (core_out_x0[CORES-1]),
      .out_x1          (core_out_x1[CORES-1]),
      .out_x2          (core_out_x2[CORES-1]),
      .out_papp        (core_out_papp[CORES-1]),
      .done            (core_done[CORES-1]),
      .alpha_out       (alpha[1]),
      .alpha_out_valid (alpha_valid[1]),
      .alpha_in        (alpha[0]),
      .alpha_in_valid  (alpha_valid[0]),
      .beta_out        (beta[1]),
      .beta_out_valid  (beta_valid[1]),
      .beta_in         (beta[0]),
      .beta_in_valid   (beta_valid[0])
    );
  end else begin : g_no_core1
    // One core runs the whole block, so no metric crosses between cores
    assign alpha[1] = '0;
    assign alpha_valid[1] = 1'b0;
    assign beta[1] = '0;
    assign beta_valid[1] = 1'b0;
  end

  // Crossbar and banks
  logic             sign_request;
  logic [9:0]       sign_address;
  logic             sign_valid;
  logic [1:0][31:0] sign_word;
  logic [1:0]       llr_request;
  logic [1:0]       llr_write;
  logic [1:0][8:0]  llr_address;
  logic [1:0][31:0] llr_write_data;
  logic [1:0][31:0] llr_write_mask;
  logic [1:0][31:0] llr_read_data;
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
    .CORES (CORES)
  ) u_xbar (
    .clk                 (clk),
    .rst_n               (core_rst_n),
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

  sram_llr u_llr0 (
    .clk        (clk),
    .request    (llr_request[0]),
    .write      (llr_write[0]),
    .address    (llr_address[0]),
    .write_data (llr_write_data[0]),
    .write_mask (llr_write_mask[0]),
    .read_data  (llr_read_data[0])
  );

  sram_llr u_llr1 (
    .clk        (clk),
    .request    (llr_request[1]),
    .write      (llr_write[1]),
    .address    (llr_address[1]),
    .write_data (llr_write_data[1]),
    .write_mask (llr_write_mask[1]),
    .read_data  (llr_read_data[1])
  );

  sram_ext u_ext0 (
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

  // Output unit
  output_unit u_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

endmodule
