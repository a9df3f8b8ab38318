// Four-way compare-select

module siso_acs (
  input  logic [3:0][10:0] metric,
  input  logic [3:0][8:0]  branch,
  output logic [10:0]      best
);

  logic [3:0][10:0] candidate;
  logic [10:0]      difference_01;
  logic [10:0]      difference_02;
  logic [10:0]      difference_03;
  logic [10:0]      difference_12;
  logic [10:0]      difference_13;
  logic [10:0]      difference_23;
  logic             above_01;
  logic             above_02;
  logic             above_03;
  logic             above_12;
  logic             above_13;
  logic             above_23;
  logic [3:0]       select;

  // Add the branch metrics
  for (genvar k = 0; k < 4; k++) begin : g_candidate
    assign candidate[k] = metric[k] + {{2{branch[k][8]}}, branch[k]};
  end

  // Compare every pair by the sign of the modulo difference
  assign difference_01 = candidate[0] - candidate[1];
  assign difference_02 = candidate[0] - candidate[2];
  assign difference_03 = candidate[0] - candidate[3];
  assign difference_12 = candidate[1] - candidate[2];
  assign difference_13 = candidate[1] - candidate[3];
  assign difference_23 = candidate[2] - candidate[3];
  assign above_01 = ~difference_01[10];
  assign above_02 = ~difference_02[10];
  assign above_03 = ~difference_03[10];
  assign above_12 = ~difference_12[10];
  assign above_13 = ~difference_13[10];
  assign above_23 = ~difference_23[10];

  // Pick the largest, the lower index on a tie
  assign select[0] = above_01 & above_02 & above_03;
  assign select[1] = ~above_01 & above_12 & above_13;
  assign select[2] = ~above_02 & ~above_12 & above_23;
  assign select[3] = ~above_03 & ~above_13 & ~above_23;

  assign best = ({11{select[0]}} & candidate[0])
              | ({11{select[1]}} & candidate[1])
              | ({11{select[2]}} & candidate[2])
              | ({11{select[3]}} & candidate[3]);

endmodule
