// SISO core

module siso_core #(
  parameter int STEPS = 512,
  parameter bit FIRST = 1'b1,
  parameter bit LAST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_enable,
  input  logic        scan_enable,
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
  input  logic        beta_in_valid
);

  localparam int WINDOWS = STEPS / 32;
  localparam int COUNT_BITS = (STEPS + 64 > 1024) ? 11 : 10;
  localparam logic [4:0] LAST_WINDOW = 5'(WINDOWS - 1);

  // Cycles after the first input: the forward recursion takes step t in cycle t+3 and the
  // backward recursion takes step 32w+i in cycle 32w+37+(31-i), three cycles after the forward
  // recursion has finished window w. The metric RAM of window w is then free in cycles
  // 32w+3 and 32w+4, which carry the boundary read and the boundary write.
  localparam int STACK_WRITE = 2;
  localparam int START_LOAD = 2;
  localparam int FORWARD_LOAD = 3;
  localparam int BOUNDARY_READ = 3;
  localparam int FORWARD_WRITE = 5;
  localparam int BOUNDARY_LOAD = 5;
  localparam int METRIC_READ = 36;
  localparam int BACKWARD_LOAD = 37;
  localparam int OUTPUT = 41;
  localparam int BACKWARD_SAMPLE = 69;
  localparam int BETA_OUT = 71;
  localparam int BOUNDARY_WRITE = 132;
  localparam int ALPHA_OUT = STEPS + 5;
  localparam int BETA_KEEP = STEPS + 35;
  localparam int LAST_BOUNDARY_WRITE = STEPS + 39;
  localparam int ALPHA_KEEP = STEPS + 40;
  localparam int DONE = STEPS + 41;

  localparam logic [1:0] LOAD_UNIFORM = 2'd0;
  localparam logic [1:0] LOAD_START = 2'd1;
  localparam logic [1:0] LOAD_RAM_A = 2'd2;
  localparam logic [1:0] LOAD_RAM_B = 2'd3;
  localparam logic [1:0] WRITE_FORWARD = 2'd0;
  localparam logic [1:0] WRITE_BACKWARD = 2'd1;
  localparam logic [1:0] WRITE_BETA = 2'd2;
  localparam logic [1:0] WRITE_ALPHA = 2'd3;

  logic                  gated_clk;

  logic                  running;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  interleaved_q;
  logic                  first_q;
  logic                  posterior;

  logic [6:0]            la_q;
  logic [6:0]            lb_q;
  logic [6:0]            lp_q;
  logic [6:0]            apriori_01_q;
  logic [6:0]            apriori_10_q;
  logic [6:0]            apriori_11_q;
  logic [31:0]           step_word;

  logic [1:0]            ram_request_next;
  logic [1:0]            ram_write_next;
  logic [1:0][5:0]       ram_address_next;
  logic [1:0]            write_source_next;
  logic                  forward_load_next;
  logic                  backward_load_next;
  logic                  backward_sample_next;
  logic                  boundary_load_next;
  logic [1:0]            boundary_source_next;
  logic                  stack_down_next;
  logic                  alpha_ram_next;
  logic                  out_valid_next;
  logic [9:0]            out_step_next;
  logic                  done_next;
  logic                  alpha_out_valid_next;
  logic                  beta_out_valid_next;
  logic [COUNT_BITS-1:0] offset;
  logic [4:0]            window;
  logic [7:0]            access_a;
  logic [7:0]            access_b;
  logic [4:0]            write_access;

  logic [1:0]            ram_request;
  logic [1:0]            ram_write;
  logic [1:0][5:0]       ram_address;
  logic [1:0]            write_source;
  logic [7:0]            forward_load;
  logic [15:0]           backward_load;
  logic                  backward_sample;
  logic                  boundary_load;
  logic [1:0]            boundary_source;
  logic [31:0]           stack_down;
  logic                  alpha_ram;

  logic [63:0]           ram_write_data;
  logic [63:0]           read_data_a;
  logic [63:0]           read_data_b;
  logic [63:0]           boundary;
  logic [63:0]           forward_distance;
  logic [63:0]           backward_distance;
  logic [63:0]           direct_distance;
  logic [63:0]           alpha_distance;
  logic [7:0][10:0]      forward_operand;
  logic [7:0][10:0]      backward_operand;
  logic [7:0][10:0]      backward_metric;
  logic [7:0][8:0]       backward_branch;
  logic [31:0]           stack_word;

  // Clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // Half-iteration settings
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      interleaved_q <= 1'b0;
      first_q <= 1'b0;
      posterior <= 1'b0;
    end else if (start) begin
      interleaved_q <= interleaved;
      first_q <= first_iteration;
      posterior <= last_iteration & interleaved;
    end
  end

  // Cycle count from the first input to done
  assign count_next = done ? '0 : ((running | in_valid) ? count + 1'b1 : '0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
    end else begin
      count <= count_next;
      if (done) begin
        running <= 1'b0;
      end else if (in_valid) begin
        running <= 1'b1;
      end
    end
  end

  // Decode the schedule one cycle ahead
  always_comb begin
    offset = '0;
    window = '0;
    ram_request_next = '0;
    ram_write_next = '0;
    ram_address_next = '0;
    write_source_next = WRITE_FORWARD;
    forward_load_next = 1'b0;
    backward_load_next = 1'b0;
    backward_sample_next = 1'b0;
    boundary_load_next = 1'b0;
    boundary_source_next = LOAD_UNIFORM;
    stack_down_next = 1'b0;
    alpha_ram_next = 1'b0;
    out_valid_next = 1'b0;
    out_step_next = '0;
    done_next = 1'b0;
    alpha_out_valid_next = 1'b0;
    beta_out_valid_next = 1'b0;
    access_a = '0;
    access_b = '0;
    write_access = '0;

    // Input stack direction, from the parity of the window being written
    offset = count_next - COUNT_BITS'(STACK_WRITE);
    stack_down_next = !offset[5];

    // Forward recursion start, from the fixed start, uniform or the kept alpha
    if (count_next == COUNT_BITS'(START_LOAD)) begin
      boundary_load_next = 1'b1;
      if (FIRST) begin
        boundary_source_next = LOAD_START;
      end else if (first_q) begin
        boundary_source_next = LOAD_UNIFORM;
      end else begin
        boundary_source_next = LOAD_RAM_B;
      end
    end
    forward_load_next = count_next == COUNT_BITS'(FORWARD_LOAD);

    // Forward metric writes, the last of each window bypasses the RAM
    offset = count_next - COUNT_BITS'(FORWARD_WRITE);
    if (count_next >= COUNT_BITS'(FORWARD_WRITE) && count_next < COUNT_BITS'(STEPS + FORWARD_WRITE)) begin
      if (offset[4:0] != 5'd31) begin
        ram_request_next[offset[5]] = 1'b1;
        ram_write_next[offset[5]] = 1'b1;
        ram_address_next[offset[5]] = {1'b0, offset[4:0]};
        write_source_next = WRITE_FORWARD;
        access_a[0] = !offset[5];
        access_b[0] = offset[5];
        write_access[0] = 1'b1;
      end
    end

    // Forward metric reads for the backward pass, words 30 down to 0
    offset = count_next - COUNT_BITS'(METRIC_READ);
    if (count_next >= COUNT_BITS'(METRIC_READ) && count_next < COUNT_BITS'(STEPS + METRIC_READ)
        && offset[4:0] != 5'd31) begin
      ram_request_next[offset[5]] = 1'b1;
      ram_address_next[offset[5]] = {1'b0, 5'd30 - offset[4:0]};
      access_a[1] = !offset[5];
      access_b[1] = offset[5];
    end

    // Boundary read of window w from the previous iteration
    offset = count_next - COUNT_BITS'(BOUNDARY_READ);
    window = 5'(offset >> 5);
    if (count_next >= COUNT_BITS'(BOUNDARY_READ) && count_next < COUNT_BITS'(STEPS + BOUNDARY_READ)
        && offset[4:0] == 5'd0 && !first_q && !(LAST && window == LAST_WINDOW)) begin
      ram_request_next[window[0]] = 1'b1;
      ram_address_next[window[0]] = {1'b1, interleaved_q, window[4:1]};
      access_a[2] = !window[0];
      access_b[2] = window[0];
    end

    // Boundary register for window w
    offset = count_next - COUNT_BITS'(BOUNDARY_LOAD);
    window = 5'(offset >> 5);
    if (count_next >= COUNT_BITS'(BOUNDARY_LOAD) && count_next < COUNT_BITS'(STEPS + BOUNDARY_LOAD)
        && offset[4:0] == 5'd0) begin
      boundary_load_next = 1'b1;
      if (first_q || (LAST && window == LAST_WINDOW)) begin
        boundary_source_next = LOAD_UNIFORM;
      end else begin
        boundary_source_next = window[0] ? LOAD_RAM_B : LOAD_RAM_A;
      end
    end

    // Backward recursion, one window start every 32 cycles
    offset = count_next - COUNT_BITS'(BACKWARD_LOAD);
    if (count_next >= COUNT_BITS'(BACKWARD_LOAD) && count_next < COUNT_BITS'(STEPS + BACKWARD_LOAD)) begin
      backward_load_next = offset[4:0] == 5'd0;
      alpha_ram_next = offset[5];
    end

    // Stored beta at the start of each window
    offset = count_next - COUNT_BITS'(BACKWARD_SAMPLE);
    backward_sample_next = count_next >= COUNT_BITS'(BACKWARD_SAMPLE)
                        && count_next < COUNT_BITS'(STEPS + BACKWARD_SAMPLE)
                        && offset[4:0] == 5'd0;
    beta_out_valid_next = count_next == COUNT_BITS'(BETA_OUT);

    // Boundary write of window w's start beta as the end of window w-1
    offset = count_next - COUNT_BITS'(BOUNDARY_WRITE);
    window = 5'(offset >> 5);
    if (count_next >= COUNT_BITS'(BOUNDARY_WRITE) && count_next < COUNT_BITS'(STEPS + BOUNDARY_WRITE - 64)
        && offset[4:0] == 5'd0) begin
      ram_request_next[window[0]] = 1'b1;
      ram_write_next[window[0]] = 1'b1;
      ram_address_next[window[0]] = {1'b1, interleaved_q, window[4:1]};
      write_source_next = WRITE_BACKWARD;
      access_a[3] = !window[0];
      access_b[3] = window[0];
      write_access[1] = 1'b1;
    end

    // The last window's start beta goes to the idle RAM at once
    window = LAST_WINDOW - 5'd1;
    if (count_next == COUNT_BITS'(LAST_BOUNDARY_WRITE) && WINDOWS > 1) begin
      ram_request_next[window[0]] = 1'b1;
      ram_write_next[window[0]] = 1'b1;
      ram_address_next[window[0]] = {1'b1, interleaved_q, window[4:1]};
      write_source_next = WRITE_BACKWARD;
      access_a[4] = !window[0];
      access_b[4] = window[0];
      write_access[2] = 1'b1;
    end

    // Other core's beta, stored as the end of the last window
    window = LAST_WINDOW;
    if (!LAST && count_next == COUNT_BITS'(BETA_KEEP)) begin
      ram_request_next[window[0]] = 1'b1;
      ram_write_next[window[0]] = 1'b1;
      ram_address_next[window[0]] = {1'b1, interleaved_q, window[4:1]};
      write_source_next = WRITE_BETA;
      access_a[5] = !window[0];
      access_b[5] = window[0];
      write_access[3] = 1'b1;
    end

    // Other core's alpha in RAM b, written after the last window and read after start
    if (!FIRST && count_next == COUNT_BITS'(ALPHA_KEEP)) begin
      ram_request_next[1] = 1'b1;
      ram_write_next[1] = 1'b1;
      ram_address_next[1] = {1'b1, interleaved_q, 4'hF};
      write_source_next = WRITE_ALPHA;
      access_b[6] = 1'b1;
      write_access[4] = 1'b1;
    end
    if (!FIRST && start && !first_iteration) begin
      ram_request_next[1] = 1'b1;
      ram_address_next[1] = {1'b1, interleaved, 4'hF};
      access_b[7] = 1'b1;
    end

    // Results in backward order within each window
    offset = count_next - COUNT_BITS'(OUTPUT);
    if (count_next >= COUNT_BITS'(OUTPUT) && count_next < COUNT_BITS'(STEPS + OUTPUT)) begin
      out_valid_next = 1'b1;
      out_step_next = 10'({offset[COUNT_BITS-1:5], ~offset[4:0]});
    end

    alpha_out_valid_next = count_next == COUNT_BITS'(ALPHA_OUT);
    done_next = count_next == COUNT_BITS'(DONE);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_request <= '0;
      ram_write <= '0;
      ram_address <= '0;
      write_source <= WRITE_FORWARD;
      backward_sample <= 1'b0;
      boundary_load <= 1'b0;
      boundary_source <= LOAD_UNIFORM;
      alpha_ram <= 1'b0;
      out_valid <= 1'b0;
      out_step <= '0;
      done <= 1'b0;
      alpha_out_valid <= 1'b0;
      beta_out_valid <= 1'b0;
    end else begin
      ram_request <= ram_request_next;
      ram_write <= ram_write_next;
      ram_address <= ram_address_next;
      write_source <= write_source_next;
      backward_sample <= backward_sample_next;
      boundary_load <= boundary_load_next;
      boundary_source <= boundary_source_next;
      alpha_ram <= alpha_ram_next;
      out_valid <= out_valid_next;
      out_step <= out_step_next;
      done <= done_next;
      alpha_out_valid <= alpha_out_valid_next;
      beta_out_valid <= beta_out_valid_next;
    end
  end

  // Copy the window selects and the stack direction, one flop per group of loads.
  // Give each copy its own block marked keep, or Yosys merges the equal flops back into one.
  for (genvar c = 0; c < 8; c++) begin : g_forward_load
    (* keep *)
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_load[c] <= 1'b0;
      end else begin
        forward_load[c] <= forward_load_next;
      end
    end
  end

  // Drive the backward states from copies 0 to 7, the alpha lanes from copies 8 to 15
  for (genvar c = 0; c < 16; c++) begin : g_backward_load
    (* keep *)
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        backward_load[c] <= 1'b0;
      end else begin
        backward_load[c] <= backward_load_next;
      end
    end
  end

  // Drive one stack entry from each copy
  for (genvar c = 0; c < 32; c++) begin : g_stack_down
    (* keep *)
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stack_down[c] <= 1'b0;
      end else begin
        stack_down[c] <= stack_down_next;
      end
    end
  end

  // Register the inputs
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      la_q <= '0;
      lb_q <= '0;
      lp_q <= '0;
      apriori_01_q <= '0;
      apriori_10_q <= '0;
      apriori_11_q <= '0;
    end else begin
      la_q <= in_la;
      lb_q <= in_lb;
      lp_q <= in_lp;
      apriori_01_q <= in_apriori_01;
      apriori_10_q <= in_apriori_10;
      apriori_11_q <= in_apriori_11;
    end
  end

  // Systematic sums of the step: La(z) plus the channel LLRs of the bits set in z
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_word <= '0;
    end else begin
      step_word[7:0] <= {apriori_01_q[6], apriori_01_q} + {lb_q[6], lb_q};
      step_word[15:8] <= {apriori_10_q[6], apriori_10_q} + {la_q[6], la_q};
      step_word[24:16] <= {{2{apriori_11_q[6]}}, apriori_11_q} + {{2{la_q[6]}}, la_q} + {{2{lb_q[6]}}, lb_q};
      step_word[31:25] <= lp_q;
    end
  end

  // Forward recursion and its stored metrics
  siso_forward u_forward (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .step_word      (step_word),
    .load           (forward_load),
    .start_distance (boundary),
    .operand        (forward_operand)
  );

  siso_normalize u_forward_normalize (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .enable   (1'b1),
    .metric   (forward_operand),
    .distance (forward_distance)
  );

  assign alpha_out = forward_distance;

  // Last forward metric of each window, straight to the soft outputs one cycle later
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_distance <= '0;
    end else begin
      direct_distance <= forward_distance;
    end
  end

  // Input stack for the backward pass
  siso_input_stack u_input_stack (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .shift_down (stack_down),
    .write_data (step_word),
    .read_data  (stack_word)
  );

  // Backward recursion and the stored beta at each window start
  siso_backward u_backward (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .step_word    (stack_word),
    .load         (backward_load[7:0]),
    .end_distance (boundary),
    .operand      (backward_operand),
    .metric       (backward_metric),
    .branch       (backward_branch)
  );

  siso_normalize u_backward_normalize (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .enable   (backward_sample),
    .metric   (backward_metric),
    .distance (backward_distance)
  );

  assign beta_out = backward_distance;

  // Boundary metrics and RAM write data
  siso_boundary #(
    .FIRST (FIRST),
    .LAST  (LAST)
  ) u_boundary (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .load              (boundary_load),
    .load_source       (boundary_source),
    .read_data_a       (read_data_a),
    .read_data_b       (read_data_b),
    .alpha_in          (alpha_in),
    .alpha_in_valid    (alpha_in_valid),
    .beta_in           (beta_in),
    .beta_in_valid     (beta_in_valid),
    .write_source      (write_source),
    .forward_distance  (forward_distance),
    .backward_distance (backward_distance),
    .boundary          (boundary),
    .write_data        (ram_write_data)
  );

  // Metric RAMs, windows in turn
  sram_metric u_metric_a (
    .clk        (gated_clk),
    .request    (ram_request[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data),
    .write_mask ('1),
    .read_data  (read_data_a)
  );

  sram_metric u_metric_b (
    .clk        (gated_clk),
    .request    (ram_request[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data),
    .write_mask ('1),
    .read_data  (read_data_b)
  );

  // Soft outputs
  for (genvar s = 0; s < 8; s++) begin : g_alpha_distance
    assign alpha_distance[8*s +: 8] = backward_load[8 + s] ? direct_distance[8*s +: 8]
                                    : (alpha_ram ? read_data_b[8*s +: 8] : read_data_a[8*s +: 8]);
  end

  siso_soft_output u_soft_output (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .beta           (backward_operand),
    .branch         (backward_branch),
    .alpha_distance (alpha_distance),
    .posterior      (posterior),
    .out_x0         (out_x0),
    .out_x1         (out_x1),
    .out_x2         (out_x2),
    .out_papp       (out_papp)
  );

  // Input window and metric RAM slots
  input_held: assert property (@(posedge gated_clk) disable iff (!rst_n)
    running && count < COUNT_BITS'(STEPS) |-> in_valid);
  input_ended: assert property (@(posedge gated_clk) disable iff (!rst_n)
    running && count >= COUNT_BITS'(STEPS) |-> !in_valid);
  start_idle: assert property (@(posedge gated_clk) disable iff (!rst_n)
    start |-> !running);
  metric_a_slot: assert property (@(posedge gated_clk) disable iff (!rst_n)
    $onehot0(access_a));
  metric_b_slot: assert property (@(posedge gated_clk) disable iff (!rst_n)
    $onehot0(access_b));
  metric_write_source: assert property (@(posedge gated_clk) disable iff (!rst_n)
    $onehot0(write_access));

endmodule
