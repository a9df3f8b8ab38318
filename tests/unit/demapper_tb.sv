// Demapper unit testbench

module demapper_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Case files
  string       folder;
  int          ready_percent;
  int          gap_percent;
  int          seed;
  logic [31:0] settings [0:15];
  logic [95:0] data_transfers [0:1023];
  logic [31:0] data_image [0:1023];
  logic [95:0] reest_transfers [0:1023];
  logic [31:0] reest_image [0:1023];

  // Device under test
  logic             start = 1'b0;
  logic             reestimate = 1'b0;
  logic             finish = 1'b0;
  logic             done;
  logic             underfill;
  logic             overfill;
  logic [12:0]      symbol1_position;
  logic             car_valid = 1'b0;
  logic             car_ready;
  logic             car_symbol = 1'b0;
  logic [1:0][17:0] car_y = '0;
  logic [1:0][17:0] car_h = '0;
  logic [1:0][5:0]  car_noise = '0;
  logic [1:0][3:0]  car_load = '0;
  logic [1:0]       car_erase = '0;
  logic             duo_valid;
  logic             duo_ready = 1'b0;
  logic [8:0]       duo_index;
  logic [1:0][6:0]  duo_la;
  logic [1:0][6:0]  duo_lb;
  logic [1:0][6:0]  duo_lp;
  logic [1:0][6:0]  duo_lq;
  logic [1:0][3:0]  duo_write;

  demapper u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (1'b1),
    .scan_enable      (1'b0),
    .start            (start),
    .reestimate       (reestimate),
    .finish           (finish),
    .done             (done),
    .underfill        (underfill),
    .overfill         (overfill),
    .symbol1_position (symbol1_position),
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
    .duo_write        (duo_write)
  );

  // Collect the memory image from the duo writes
  logic [6:0] image [0:1023][0:3];
  int         writes [0:1023][0:3];
  int         duo_count;

  always @(posedge clk) begin
    if (duo_valid && duo_ready) begin
      duo_count <= duo_count + 1;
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

  // Hold the duo writes back at random
  always @(negedge clk) begin
    duo_ready = $urandom_range(0, 99) < ready_percent;
  end

  // Count cycles
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("  mismatch: %s", text);
    end
  endtask

  task automatic apply(input logic [95:0] word);
    car_symbol = word[0];
    car_erase = word[2:1];
    car_load[0] = word[6:3];
    car_load[1] = word[10:7];
    car_noise[0] = word[16:11];
    car_noise[1] = word[22:17];
    car_y[0] = word[40:23];
    car_y[1] = word[58:41];
    car_h[0] = word[76:59];
    car_h[1] = word[94:77];
  endtask

  task automatic send(input logic [95:0] word);
    while ($urandom_range(0, 99) < gap_percent) begin
      @(negedge clk);
    end
    apply(word);
    car_valid = 1'b1;
    forever begin
      #1;
      if (car_ready) begin
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    car_valid = 1'b0;
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic wait_done(input string phase);
    int limit;
    limit = 0;
    while (!done && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    if (!done) begin
      fail($sformatf("%s never done", phase));
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic clear_writes();
    for (int k = 0; k < 1024; k++) begin
      for (int f = 0; f < 4; f++) begin
        writes[k][f] = 0;
      end
    end
  endtask

  // Compare every field and its write count with the model
  task automatic check_image(input string phase, input bit reest);
    logic [31:0] expected;
    for (int k = 0; k < 1024; k++) begin
      expected = reest ? reest_image[k] : data_image[k];
      for (int f = 0; f < 4; f++) begin
        if (writes[k][f] != int'(expected[28 + f])) begin
          fail($sformatf("%s pair %0d field %0d written %0d times, model %0d",
                         phase, k, f, writes[k][f], expected[28 + f]));
        end else if (image[k][f] !== expected[7 * f +: 7]) begin
          fail($sformatf("%s pair %0d field %0d is %0d, model %0d",
                         phase, k, f, $signed(image[k][f]), $signed(expected[7 * f +: 7])));
        end
      end
    end
  endtask

  initial begin
    int start_cycle;
    int data_cycles;
    int reest_cycles;
    int data_fails;
    logic [12:0] expected_symbol1;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/data_transfers.hex"}, data_transfers);
    $readmemh({folder, "/data_image.hex"}, data_image);
    $readmemh({folder, "/reest_transfers.hex"}, reest_transfers);
    $readmemh({folder, "/reest_image.hex"}, reest_image);
    duo_count = 0;
    for (int k = 0; k < 1024; k++) begin
      for (int f = 0; f < 4; f++) begin
        image[k][f] = 7'h55;
      end
    end
    clear_writes();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Run the data phase
    $display("demapper_tb: %s data phase, %0d carrier pairs, ready %0d%%, gaps %0d%%",
             folder, settings[7], ready_percent, gap_percent);
    reestimate = 1'b0;
    start_cycle = cycle;
    pulse(start);
    for (int t = 0; t < int'(settings[7]); t++) begin
      send(data_transfers[t]);
    end
    pulse(finish);
    wait_done("data phase");
    data_cycles = cycle - start_cycle;
    check_image("data phase", 1'b0);
    expected_symbol1 = (settings[2] > 4097) ? 13'd4097 : settings[2][12:0];
    if (symbol1_position !== expected_symbol1) begin
      fail($sformatf("symbol1_position %0d, model %0d", symbol1_position, expected_symbol1));
    end
    if (underfill !== settings[4][0] || overfill !== settings[5][0]) begin
      fail($sformatf("underfill %b overfill %b, model %b %b", underfill, overfill,
                     settings[4][0], settings[5][0]));
    end
    data_fails = failures;
    $display("demapper_tb: data phase %0d cycles, %0d duo writes, %0d mismatches",
             data_cycles, duo_count, data_fails);

    // Run the re-estimation sweep
    clear_writes();
    duo_count = 0;
    reestimate = 1'b1;
    start_cycle = cycle;
    pulse(start);
    for (int t = 0; t < int'(settings[8]); t++) begin
      send(reest_transfers[t]);
    end
    if (settings[9][0]) begin
      pulse(finish);
    end
    wait_done("re-estimation");
    reest_cycles = cycle - start_cycle;
    check_image("re-estimation", 1'b1);
    $display("demapper_tb: re-estimation %0d cycles, %0d duo writes, %0d mismatches",
             reest_cycles, duo_count, failures - data_fails);

    if (failures == 0) begin
      $display("demapper_tb: PASS %s", folder);
    end else begin
      $display("demapper_tb: FAIL %s, %0d mismatches", folder, failures);
    end
    $finish;
  end

endmodule
