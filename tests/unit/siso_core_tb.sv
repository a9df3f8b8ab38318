// SISO core unit testbench

`timescale 1ns / 1ps

module siso_core_tb #(
  parameter int CORES = 2,
  parameter int HALVES = 22
);

  localparam int STEPS = 1024 / CORES;
  localparam int LATENCY_LIMIT = 48;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  clock_enable = 1'b0;
  logic                  start = 1'b0;
  logic                  interleaved = 1'b0;
  logic                  first_iteration = 1'b0;
  logic                  last_iteration = 1'b0;
  logic                  in_valid = 1'b0;
  logic [CORES-1:0][6:0] in_la = '0;
  logic [CORES-1:0][6:0] in_lb = '0;
  logic [CORES-1:0][6:0] in_lp = '0;
  logic [CORES-1:0][6:0] in_apriori_01 = '0;
  logic [CORES-1:0][6:0] in_apriori_10 = '0;
  logic [CORES-1:0][6:0] in_apriori_11 = '0;
  logic [CORES-1:0]      out_valid;
  logic [CORES-1:0][9:0] out_step;
  logic [CORES-1:0][6:0] out_x0;
  logic [CORES-1:0][6:0] out_x1;
  logic [CORES-1:0][6:0] out_x2;
  logic [CORES-1:0][3:0] out_papp;
  logic [CORES-1:0]      done;
  logic [CORES-1:0][63:0] alpha_out;
  logic [CORES-1:0]       alpha_out_valid;
  logic [CORES-1:0][63:0] beta_out;
  logic [CORES-1:0]       beta_out_valid;

  logic [2:0]  half_flags [HALVES];
  logic [41:0] stimulus [CORES * HALVES * STEPS];
  logic [34:0] expected [CORES * HALVES * STEPS];
  logic [63:0] expected_alpha [CORES * HALVES];
  logic [63:0] expected_beta [CORES * HALVES];

  int cycle = 0;
  int half = 0;
  int last_input_cycle = 0;
  int passed = 0;
  int failed = 0;
  int received [CORES];
  int alpha_seen [CORES];
  int beta_seen [CORES];
  int done_cycle [CORES];
  int worst_latency = 0;
  int input_steps = STEPS;
  string directory;

  always #4.166 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Cores under test, exchanging their boundary metrics
  if (CORES == 2) begin : g_two
    for (genvar c = 0; c < 2; c++) begin : g_core
      siso_core #(
        .STEPS (512),
        .FIRST (c == 0),
        .LAST  (c == 1)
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
        .in_la           (in_la[c]),
        .in_lb           (in_lb[c]),
        .in_lp           (in_lp[c]),
        .in_apriori_01   (in_apriori_01[c]),
        .in_apriori_10   (in_apriori_10[c]),
        .in_apriori_11   (in_apriori_11[c]),
        .out_valid       (out_valid[c]),
        .out_step        (out_step[c]),
        .out_x0          (out_x0[c]),
        .out_x1          (out_x1[c]),
        .out_x2          (out_x2[c]),
        .out_papp        (out_papp[c]),
        .done            (done[c]),
        .alpha_out       (alpha_out[c]),
        .alpha_out_valid (alpha_out_valid[c]),
        .alpha_in        (alpha_out[1 - c]),
        .alpha_in_valid  (alpha_out_valid[1 - c]),
        .beta_out        (beta_out[c]),
        .beta_out_valid  (beta_out_valid[c]),
        .beta_in         (beta_out[1 - c]),
        .beta_in_valid   (beta_out_valid[1 - c])
      );
    end
  end else begin : g_one
    siso_core #(
      .STEPS (1024),
      .FIRST (1'b1),
      .LAST  (1'b1)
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
      .in_la           (in_la[0]),
      .in_lb           (in_lb[0]),
      .in_lp           (in_lp[0]),
      .in_apriori_01   (in_apriori_01[0]),
      .in_apriori_10   (in_apriori_10[0]),
      .in_apriori_11   (in_apriori_11[0]),
      .out_valid       (out_valid[0]),
      .out_step        (out_step[0]),
      .out_x0          (out_x0[0]),
      .out_x1          (out_x1[0]),
      .out_x2          (out_x2[0]),
      .out_papp        (out_papp[0]),
      .done            (done[0]),
      .alpha_out       (alpha_out[0]),
      .alpha_out_valid (alpha_out_valid[0]),
      .alpha_in        ('0),
      .alpha_in_valid  (1'b0),
      .beta_out        (beta_out[0]),
      .beta_out_valid  (beta_out_valid[0]),
      .beta_in         ('0),
      .beta_in_valid   (1'b0)
    );
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("MISMATCH half %0d cycle %0d: %s", half, cycle, message);
      end
    end
  endtask

  // Compare every result in the middle of its cycle
  always @(negedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CORES; c++) begin
        if (out_valid[c]) begin
          logic [34:0] want;
          logic [34:0] got;
          if (received[c] < STEPS) begin
            want = expected[(c * HALVES + half) * STEPS + received[c]];
            got = {out_step[c], out_papp[c], out_x2[c], out_x1[c], out_x0[c]};
            check(got == want, $sformatf("core %0d result %0d: step %0d x %0d %0d %0d papp %0d, model step %0d x %0d %0d %0d papp %0d",
                  c, received[c], got[34:25], $signed(got[6:0]), $signed(got[13:7]), $signed(got[20:14]),
                  $signed(got[24:21]), want[34:25], $signed(want[6:0]), $signed(want[13:7]),
                  $signed(want[20:14]), $signed(want[24:21])));
          end else begin
            check(1'b0, $sformatf("core %0d: result beyond %0d steps", c, STEPS));
          end
          received[c]++;
        end
        if (alpha_out_valid[c]) begin
          check(alpha_out[c] == expected_alpha[c * HALVES + half],
                $sformatf("core %0d alpha_out %016h, model %016h", c, alpha_out[c], expected_alpha[c * HALVES + half]));
          alpha_seen[c]++;
        end
        if (beta_out_valid[c]) begin
          check(beta_out[c] == expected_beta[c * HALVES + half],
                $sformatf("core %0d beta_out %016h, model %016h", c, beta_out[c], expected_beta[c * HALVES + half]));
          beta_seen[c]++;
        end
        if (done[c]) begin
          done_cycle[c] = cycle;
        end
      end
    end
  end

  // Run the half-iterations of the vector set
  initial begin
    int gap;
    int waited;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIRECTORY");
    end
    $readmemh({directory, "/halves.hex"}, half_flags);
    for (int c = 0; c < CORES; c++) begin
      $readmemh($sformatf("%s/core%0d_in.hex", directory, c), stimulus, c * HALVES * STEPS, (c + 1) * HALVES * STEPS - 1);
      $readmemh($sformatf("%s/core%0d_out.hex", directory, c), expected, c * HALVES * STEPS, (c + 1) * HALVES * STEPS - 1);
      $readmemh($sformatf("%s/core%0d_alpha.hex", directory, c), expected_alpha, c * HALVES, (c + 1) * HALVES - 1);
      $readmemh($sformatf("%s/core%0d_beta.hex", directory, c), expected_beta, c * HALVES, (c + 1) * HALVES - 1);
    end
    $display("siso_core_tb: %0d core(s) of %0d steps, %0d half-iterations from %s", CORES, STEPS, HALVES, directory);
    if ($value$plusargs("input_steps=%d", input_steps)) begin
      $display("siso_core_tb: in_valid held for %0d cycles, the core's input assertion must fire", input_steps);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clock_enable = 1'b1;
    repeat (3) @(negedge clk);

    for (half = 0; half < HALVES; half++) begin
      for (int c = 0; c < CORES; c++) begin
        received[c] = 0;
        alpha_seen[c] = 0;
        beta_seen[c] = 0;
        done_cycle[c] = -1;
      end

      // Start pulse with the half-iteration settings, then the inputs 1 to 4 cycles later
      first_iteration = half_flags[half][2];
      last_iteration = half_flags[half][1];
      interleaved = half_flags[half][0];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      gap = half % 4;
      repeat (gap) @(negedge clk);
      for (int t = 0; t < input_steps; t++) begin
        in_valid = 1'b1;
        for (int c = 0; c < CORES; c++) begin
          {in_apriori_11[c], in_apriori_10[c], in_apriori_01[c], in_lp[c], in_lb[c], in_la[c]} = stimulus[(c * HALVES + half) * STEPS + t];
        end
        @(negedge clk);
      end
      last_input_cycle = cycle - 1;
      in_valid = 1'b0;
      in_la = '0;
      in_lb = '0;
      in_lp = '0;
      in_apriori_01 = '0;
      in_apriori_10 = '0;
      in_apriori_11 = '0;

      // Wait for done on every core
      waited = 0;
      while (waited < 200) begin
        bit all_done;
        all_done = 1'b1;
        for (int c = 0; c < CORES; c++) begin
          all_done &= done_cycle[c] >= 0;
        end
        if (all_done) begin
          break;
        end
        @(negedge clk);
        waited++;
      end
      for (int c = 0; c < CORES; c++) begin
        int latency;
        latency = done_cycle[c] - last_input_cycle;
        check(done_cycle[c] >= 0 && latency <= LATENCY_LIMIT,
              $sformatf("core %0d: done %0d cycles after the last input", c, latency));
        check(received[c] == STEPS, $sformatf("core %0d: %0d results", c, received[c]));
        check(alpha_seen[c] == 1, $sformatf("core %0d: %0d alpha_out pulses", c, alpha_seen[c]));
        check(beta_seen[c] == 1, $sformatf("core %0d: %0d beta_out pulses", c, beta_seen[c]));
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
      $display("  half %2d (first %0d last %0d interleaved %0d): done, %0d checks passed, %0d failed so far",
               half, first_iteration, last_iteration, interleaved, passed, failed);

      // Idle between half-iterations, with the clock gated for part of it
      repeat (half % 3) @(negedge clk);
      if (half % 2 == 1) begin
        clock_enable = 1'b0;
        repeat (5) @(negedge clk);
        clock_enable = 1'b1;
        @(negedge clk);
      end
    end

    $display("siso_core_tb: done at most %0d cycles after the last input", worst_latency);
    $display("siso_core_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "siso_core_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
