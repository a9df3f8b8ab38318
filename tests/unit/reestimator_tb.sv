// Re-estimator unit testbench

module reestimator_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Case files
  string       folder;
  int          ready_percent;
  int          latency;
  int          jitter;
  int          seed;
  logic [31:0] settings [0:15];
  logic [95:0] data_transfers [0:1023];
  logic [95:0] reest_transfers [0:1023];
  logic [31:0] reest_image [0:1023];
  logic [63:0] store_init [0:1023];
  logic [63:0] store_new [0:1023];
  logic [31:0] ext [0:1023];

  // Carrier store, driven by the testbench for preload and read-back
  logic             tb_store = 1'b1;
  logic             tb_request = 1'b0;
  logic             tb_write = 1'b0;
  logic [8:0]       tb_address = '0;
  logic [1:0][63:0] tb_write_data = '0;
  logic             store_request;
  logic             store_write;
  logic [8:0]       store_address;
  logic [1:0][63:0] store_write_data;
  logic [1:0][63:0] store_write_mask;
  logic [1:0][63:0] store_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_store
    sram_carrier u_carrier (
      .clk        (clk),
      .request    (tb_store ? tb_request : store_request),
      .write      (tb_store ? tb_write : store_write),
      .address    (tb_store ? tb_address : store_address),
      .write_data (tb_store ? tb_write_data[bank] : store_write_data[bank]),
      .write_mask (tb_store ? {64{1'b1}} : store_write_mask[bank]),
      .read_data  (store_read_data[bank])
    );
  end

  // Re-estimator
  logic             reest_start = 1'b0;
  logic             reest_done;
  logic [3:0]       erased;
  logic             app_request;
  logic             app_ready;
  logic [8:0]       app_duo;
  logic             app_valid = 1'b0;
  logic [1:0][31:0] app_word = '0;
  logic [1:0][31:0] app_q_word = '0;
  logic             r_car_valid;
  logic             r_car_ready;
  logic             r_car_symbol;
  logic [1:0][17:0] r_car_y;
  logic [1:0][17:0] r_car_h;
  logic [1:0][5:0]  r_car_noise;
  logic [1:0][3:0]  r_car_load;
  logic [1:0]       r_car_erase;
  logic [12:0]      symbol1_position;

  reestimator u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (1'b1),
    .scan_enable      (1'b0),
    .start            (reest_start),
    .done             (reest_done),
    .erase_threshold  (settings[0][7:0]),
    .estimator_gain   (settings[1][7:0]),
    .symbol1_position (symbol1_position),
    .erased           (erased),
    .store_request    (store_request),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_write_mask (store_write_mask),
    .store_read_data  (store_read_data),
    .app_request      (app_request),
    .app_ready        (app_ready),
    .app_duo          (app_duo),
    .app_valid        (app_valid),
    .app_word         (app_word),
    .app_q_word       (app_q_word),
    .car_valid        (r_car_valid),
    .car_ready        (r_car_ready),
    .car_symbol       (r_car_symbol),
    .car_y            (r_car_y),
    .car_h            (r_car_h),
    .car_noise        (r_car_noise),
    .car_load         (r_car_load),
    .car_erase        (r_car_erase)
  );

  // Demapper, fed by the testbench in the data phase and by the re-estimator after
  logic             reestimating = 1'b0;
  logic             demap_start = 1'b0;
  logic             demap_finish = 1'b0;
  logic             demap_done;
  logic             underfill;
  logic             overfill;
  logic             t_car_valid = 1'b0;
  logic             t_car_symbol = 1'b0;
  logic [1:0][17:0] t_car_y = '0;
  logic [1:0][17:0] t_car_h = '0;
  logic [1:0][5:0]  t_car_noise = '0;
  logic [1:0][3:0]  t_car_load = '0;
  logic [1:0]       t_car_erase = '0;
  logic             car_ready;
  logic             duo_valid;
  logic             duo_ready;
  logic [8:0]       duo_index;
  logic [1:0][6:0]  duo_la;
  logic [1:0][6:0]  duo_lb;
  logic [1:0][6:0]  duo_lp;
  logic [1:0][6:0]  duo_lq;
  logic [1:0][3:0]  duo_write;

  assign r_car_ready = reestimating && car_ready;

  demapper u_demapper (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (1'b1),
    .scan_enable      (1'b0),
    .start            (demap_start),
    .reestimate       (reestimating),
    .finish           (demap_finish),
    .done             (demap_done),
    .underfill        (underfill),
    .overfill         (overfill),
    .symbol1_position (symbol1_position),
    .car_valid        (reestimating ? r_car_valid : t_car_valid),
    .car_ready        (car_ready),
    .car_symbol       (reestimating ? r_car_symbol : t_car_symbol),
    .car_y            (reestimating ? r_car_y : t_car_y),
    .car_h            (reestimating ? r_car_h : t_car_h),
    .car_noise        (reestimating ? r_car_noise : t_car_noise),
    .car_load         (reestimating ? r_car_load : t_car_load),
    .car_erase        (reestimating ? r_car_erase : t_car_erase),
    .duo_valid        (duo_valid),
    .duo_ready        (duo_ready),
    .duo_index        (duo_index),
    .duo_la           (duo_la),
    .duo_lb           (duo_lb),
    .duo_lp           (duo_lp),
    .duo_lq           (duo_lq),
    .duo_write        (duo_write)
  );

  // Compute the pair permutation
  function automatic int pi(input int j);
    int offset;
    case (j % 4)
      0:       offset = 0;
      1:       offset = 512 + 8;
      2:       offset = 28;
      default: offset = 512 + 16;
    endcase
    return (43 * j + offset + 1) % 1024;
  endfunction

  // Stand in for the crossbar: port B takes a Q write or an a-posteriori
  // read per cycle, with the ready rules of the bank crossbar
  int   q_waiting = 0;
  logic random_ready = 1'b1;
  logic [2:0] read_delay = '0;

  always @(negedge clk) begin
    random_ready = $urandom_range(0, 99) < ready_percent;
  end

  int   due [$];
  int   duos [$];
  int   cycle = 0;

  always @(posedge clk) begin
    automatic int occupancy;
    automatic logic q_write;
    automatic logic read_accept;
    cycle <= cycle + 1;
    q_write = duo_valid && duo_ready && (duo_write[0][3] || duo_write[1][3]);
    read_accept = app_request && app_ready;
    read_delay <= {read_delay[1:0], read_accept};
    occupancy = q_waiting + int'(q_write);
    if (q_waiting > 0 && !read_delay[1]) begin
      occupancy--;
    end
    q_waiting <= occupancy;
    duo_ready <= rst_n && occupancy < 4 && random_ready;
    app_ready <= rst_n && occupancy < 4 && random_ready;
    if (read_accept) begin
      automatic int when = cycle + latency + $urandom_range(0, jitter);
      if (due.size() > 0 && when <= due[$]) begin
        when = due[$] + 1;
      end
      due.push_back(when);
      duos.push_back(int'(app_duo));
    end
    app_valid <= 1'b0;
    if (due.size() > 0 && due[0] <= cycle) begin
      automatic int i = duos[0];
      void'(due.pop_front());
      void'(duos.pop_front());
      app_valid <= 1'b1;
      app_word[0] <= ext[i];
      app_word[1] <= ext[512 + i];
      app_q_word[0] <= ext[pi(i)];
      app_q_word[1] <= ext[pi(512 + i)];
    end
  end

  // Collect the memory image from the duo writes
  logic [6:0] image [0:1023][0:3];
  int         writes [0:1023][0:3];

  always @(posedge clk) begin
    if (duo_valid && duo_ready) begin
      for (int pair = 0; pair < 2; pair++) begin
        automatic int k = int'(duo_index) + 512 * pair;
        if (duo_write[pair][0]) begin
          image[k][0] <= duo_la[pair];
        end
        if (duo_write[pair][1]) begin
          image[k][1] <= duo_lb[pair];
        end
        if (duo_write[pair][2]) begin
          image[k][2] <= duo_lp[pair];
        end
        if (duo_write[pair][3]) begin
          image[k][3] <= duo_lq[pair];
        end
        for (int f = 0; f < 4; f++) begin
          if (duo_write[pair][f]) begin
            writes[k][f] <= writes[k][f] + 1;
          end
        end
      end
    end
  end

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("  mismatch: %s", text);
    end
  endtask

  // Check the re-estimator's transfers in order
  int expected_transfer = 0;
  int seen_transfers = 0;

  function automatic logic [94:0] transfer_bits(
    input logic symbol, input logic [1:0] erase, input logic [1:0][3:0] load,
    input logic [1:0][5:0] noise, input logic [1:0][17:0] y, input logic [1:0][17:0] h);
    return {h[1], h[0], y[1], y[0], noise[1], noise[0], load[1], load[0], erase, symbol};
  endfunction

  always @(posedge clk) begin
    if (reestimating && r_car_valid && r_car_ready) begin
      automatic logic [94:0] got;
      got = transfer_bits(r_car_symbol, r_car_erase, r_car_load, r_car_noise, r_car_y, r_car_h);
      while (expected_transfer < int'(settings[8]) && reest_transfers[expected_transfer][95]) begin
        expected_transfer++;
      end
      if (expected_transfer >= int'(settings[8])) begin
        fail("transfer past the last expected one");
      end else if (got !== reest_transfers[expected_transfer][94:0]) begin
        fail($sformatf("transfer %0d is %h, model %h", expected_transfer, got,
                       reest_transfers[expected_transfer][94:0]));
      end
      expected_transfer++;
      seen_transfers++;
    end
  end

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic apply(input logic [95:0] word);
    t_car_symbol = word[0];
    t_car_erase = word[2:1];
    t_car_load[0] = word[6:3];
    t_car_load[1] = word[10:7];
    t_car_noise[0] = word[16:11];
    t_car_noise[1] = word[22:17];
    t_car_y[0] = word[40:23];
    t_car_y[1] = word[58:41];
    t_car_h[0] = word[76:59];
    t_car_h[1] = word[94:77];
  endtask

  task automatic send(input logic [95:0] word);
    apply(word);
    t_car_valid = 1'b1;
    forever begin
      #1;
      if (car_ready) begin
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    t_car_valid = 1'b0;
  endtask

  task automatic store_access(input logic write, input int address, input logic [1:0][63:0] data);
    @(negedge clk);
    tb_request = 1'b1;
    tb_write = write;
    tb_address = 9'(address);
    tb_write_data = data;
    @(negedge clk);
    tb_request = 1'b0;
    tb_write = 1'b0;
  endtask

  initial begin
    int start_cycle;
    int reest_cycles;
    int limit;
    logic [1:0][63:0] pair_words;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 5;
    end
    if (!$value$plusargs("jitter=%d", jitter)) begin
      jitter = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/data_transfers.hex"}, data_transfers);
    $readmemh({folder, "/reest_transfers.hex"}, reest_transfers);
    $readmemh({folder, "/reest_image.hex"}, reest_image);
    $readmemh({folder, "/store.hex"}, store_init);
    $readmemh({folder, "/store_new.hex"}, store_new);
    $readmemh({folder, "/ext.hex"}, ext);
    for (int k = 0; k < 1024; k++) begin
      for (int f = 0; f < 4; f++) begin
        image[k][f] = 7'h55;
        writes[k][f] = 0;
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Load the carrier store as the pass left it
    $display("reestimator_tb: %s, app latency %0d+%0d, ready %0d%%", folder, latency, jitter, ready_percent);
    for (int m = 0; m < 512; m++) begin
      pair_words[0] = store_init[2 * m];
      pair_words[1] = store_init[2 * m + 1];
      store_access(1'b1, m, pair_words);
    end

    // Run the demapper's data phase for its stream state and first image
    pulse(demap_start);
    for (int t = 0; t < int'(settings[7]); t++) begin
      send(data_transfers[t]);
    end
    pulse(demap_finish);
    limit = 0;
    while (!demap_done && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    repeat (8) @(negedge clk);
    for (int k = 0; k < 1024; k++) begin
      for (int f = 0; f < 4; f++) begin
        writes[k][f] = 0;
      end
    end

    // Re-estimate and demap again
    tb_store = 1'b0;
    reestimating = 1'b1;
    @(negedge clk);
    start_cycle = cycle;
    reest_start = 1'b1;
    demap_start = 1'b1;
    @(negedge clk);
    reest_start = 1'b0;
    demap_start = 1'b0;
    limit = 0;
    while (!(reest_done && demap_done && !duo_valid) && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    reest_cycles = cycle - start_cycle;
    if (!reest_done || !demap_done) begin
      fail($sformatf("re-estimation never done (re-estimator %b, demapper %b)", reest_done, demap_done));
    end
    repeat (4) @(negedge clk);
    reestimating = 1'b0;
    tb_store = 1'b1;

    // Check transfers, erasures, store and image
    while (expected_transfer < int'(settings[8]) && reest_transfers[expected_transfer][95]) begin
      expected_transfer++;
    end
    if (expected_transfer != int'(settings[8])) begin
      fail($sformatf("%0d transfers seen, model stream ends at %0d of %0d",
                     seen_transfers, expected_transfer, settings[8]));
    end
    if (erased !== settings[6][3:0]) begin
      fail($sformatf("erased %0d, model %0d", erased, settings[6]));
    end
    for (int m = 0; m < 512; m++) begin
      store_access(1'b0, m, '0);
      @(negedge clk);
      for (int bank = 0; bank < 2; bank++) begin
        if (store_read_data[bank] !== store_new[2 * m + bank]) begin
          fail($sformatf("store carrier %0d is %h, model %h", 2 * m + bank,
                         store_read_data[bank], store_new[2 * m + bank]));
        end
      end
    end
    for (int k = 0; k < 1024; k++) begin
      for (int f = 0; f < 4; f++) begin
        if (writes[k][f] != int'(reest_image[k][28 + f])) begin
          fail($sformatf("pair %0d field %0d written %0d times, model %0d",
                         k, f, writes[k][f], reest_image[k][28 + f]));
        end else if (image[k][f] !== reest_image[k][7 * f +: 7]) begin
          fail($sformatf("pair %0d field %0d is %0d, model %0d", k, f,
                         $signed(image[k][f]), $signed(reest_image[k][7 * f +: 7])));
        end
      end
    end

    $display("reestimator_tb: re-estimation %0d cycles, %0d transfers, erased %0d (model %0d), %0d mismatches",
             reest_cycles, seen_transfers, erased, settings[10], failures);
    if (failures == 0) begin
      $display("reestimator_tb: PASS %s", folder);
    end else begin
      $display("reestimator_tb: FAIL %s, %0d mismatches", folder, failures);
    end
    $finish;
  end

endmodule
