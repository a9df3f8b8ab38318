// Forward recursion

module siso_forward (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      step_word,
  input  logic [7:0]       load,
  input  logic [63:0]      start_distance,
  output logic [7:0][10:0] operand
);

  logic [7:0][8:0]  branch_next;
  logic [7:0][8:0]  branch;
  logic [7:0][10:0] metric;
  logic [7:0][10:0] metric_next;
  logic [3:0][10:0] candidate_metric [8];
  logic [3:0][8:0]  candidate_branch [8];

  // Precompute the branch metrics one stage ahead
  siso_branch u_branch (
    .step_word (step_word),
    .branch    (branch_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= '0;
    end else begin
      branch <= branch_next;
    end
  end

  // Take the start metrics in place of the register on the first step.
  // A distance d enters as -d-1: a common offset changes no comparison and no stored distance.
  for (genvar s = 0; s < 8; s++) begin : g_operand
    assign operand[s] = load[s] ? {3'b111, ~start_distance[8*s +: 8]} : metric[s];
  end

  // Route state s with input z to its successor
  for (genvar s = 0; s < 8; s++) begin : g_state
    for (genvar z = 0; z < 4; z++) begin : g_input
      localparam int S1 = (s >> 2) & 1;
      localparam int S2 = (s >> 1) & 1;
      localparam int S3 = s & 1;
      localparam int A = z >> 1;
      localparam int B = z & 1;
      localparam int U = A ^ B ^ S1 ^ S3;
      localparam int P = U ^ S2 ^ S3;
      localparam int NEXT = 4 * U + 2 * (S1 ^ B) + (S2 ^ B);
      assign candidate_metric[NEXT][z] = operand[s];
      assign candidate_branch[NEXT][z] = branch[2 * z + P];
    end
  end

  // Compare-select per state
  for (genvar s = 0; s < 8; s++) begin : g_acs
    siso_acs u_acs (
      .metric (candidate_metric[s]),
      .branch (candidate_branch[s]),
      .best   (metric_next[s])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else begin
      metric <= metric_next;
    end
  end

endmodule
