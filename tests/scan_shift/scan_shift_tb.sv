// Scan shift check of the tdec netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       scan_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic       fft_ready;
  logic       mac_valid;
  logic [31:0] mac_data;
  logic       mac_last;
  logic [7:0] mac_status;
  logic [7:0] ring_out;
  logic       ring_out_start;

  tdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fft_valid      (1'b0),
    .fft_ready      (fft_ready),
    .fft_data       (64'd0),
    .mac_valid      (mac_valid),
    .mac_ready      (1'b0),
    .mac_data       (mac_data),
    .mac_last       (mac_last),
    .mac_status     (mac_status),
    .ring_in        (8'h00),
    .ring_in_start  (1'b0),
    .ring_out       (ring_out),
    .ring_out_start (ring_out_start),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks in phase at the shift period
  always #(PERIOD / 2.0) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // Give each chain its own pseudo-random bit stream
  function automatic logic pattern(input int chain, input int index);
    logic [31:0] state;
    state = 32'h9e3779b9 * (chain + 1) ^ 32'h85ebca6b * (index + 1);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  int length [CHAINS];
  int longest = 0;
  int clocks;
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failures = 0;

  initial begin
    // Read the chain lengths that the tracer found
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    // Shift twice the longest chain, so every chain gives out at least a whole chain of the pattern
    clocks = 2 * longest;
    $display("shifting %0d clocks, longest chain %0d flops", clocks, longest);

    // Reset for three clocks in test mode, then release between edges
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Shift, judging each scan_out between edges
    // After edge e the last flop of a chain of length L holds the bit shifted in at edge e - L + 1.
    for (int edge_index = 0; edge_index <= clocks; edge_index++) begin
      @(negedge clk);
      if (edge_index > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int source;
          source = edge_index - length[chain];
          if (source >= 0) begin
            checked[chain]++;
            if (scan_out[chain] !== pattern(chain, source)) begin
              wrong[chain]++;
              if (first_wrong[chain] < 0) first_wrong[chain] = source;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_index);
      end
      if (edge_index % 500 == 0) $display("shift clock %0d", edge_index);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] > longest) begin
        $display("PASS chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], checked[chain]);
      end else begin
        failures++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain, length[chain],
                 wrong[chain], checked[chain], first_wrong[chain]);
      end
    end
    $display("SCAN SHIFT %s (%0d of %0d chains failed)", failures ? "FAIL" : "PASS", failures, CHAINS);
    $finish;
  end

endmodule
