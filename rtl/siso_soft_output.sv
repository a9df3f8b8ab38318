// Soft outputs of one step

module siso_soft_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][10:0] beta,
  input  logic [7:0][8:0]  branch,
  input  logic [63:0]      alpha_distance,
  input  logic             posterior,
  output logic [6:0]       out_x0,
  output logic [6:0]       out_x1,
  output logic [6:0]       out_x2,
  output logic [3:0]       out_papp
);

  logic [3:0][10:0]        group_sum [8];
  logic [1:0][10:0]        pair_best_next [8];
  logic [1:0][10:0]        pair_best [8];
  logic [10:0]             beta_zero;
  logic [7:0][8:0]         branch_stage;
  logic signed [11:0]      total_next [8];
  logic signed [11:0]      total [8];
  logic signed [8:0]       systematic_stage [3];
  logic signed [11:0]      input_best [4];
  logic signed [11:0]      parity_one;
  logic signed [11:0]      parity_zero;
  logic signed [12:0]      ratio_next [3];
  logic signed [12:0]      parity_ratio_next;
  logic signed [12:0]      ratio [3];
  logic signed [12:0]      parity_ratio;
  logic signed [8:0]       systematic [3];
  logic [6:0]              field_next [3];
  logic [3:0]              papp_next;
  logic signed [15:0]      ratio_wide [3];
  logic signed [15:0]      extrinsic [3];
  logic signed [15:0]      posterior_a;
  logic signed [15:0]      posterior_b;

  function automatic logic [10:0] modulo_max(input logic [10:0] first, input logic [10:0] second);
    logic [10:0] difference;
    difference = first - second;
    return difference[10] ? second : first;
  endfunction

  function automatic logic signed [11:0] larger(input logic signed [11:0] first,
                                                input logic signed [11:0] second);
    return (first < second) ? second : first;
  endfunction

  function automatic logic [6:0] clip_field(input logic signed [15:0] value);
    if (value > 16'sd63) begin
      return 7'd63;
    end
    if (value < -16'sd63) begin
      return 7'h41;
    end
    return value[6:0];
  endfunction

  // Group the transitions by input z and parity p, four states each.
  // Within a group s1^s2 is fixed, so (s1, s3) numbers its members.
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
      localparam int MEMBER = 2 * S1 + S3;
      assign group_sum[2 * z + P][MEMBER] = beta[NEXT] + {3'b111, ~alpha_distance[8*s +: 8]};
    end
  end

  // Best beta(s') - d(s) - 1 of each pair in a group, modulo 2048; the branch metric is common
  // to a group, so it is added after the maximum
  for (genvar g = 0; g < 8; g++) begin : g_pair
    assign pair_best_next[g][0] = modulo_max(group_sum[g][0], group_sum[g][1]);
    assign pair_best_next[g][1] = modulo_max(group_sum[g][2], group_sum[g][3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++) begin
        pair_best[g] <= '0;
      end
      beta_zero <= '0;
      branch_stage <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        pair_best[g] <= pair_best_next[g];
      end
      beta_zero <= beta[0];
      branch_stage <= branch;
    end
  end

  // Totals relative to beta(0), now exact, plus the branch metric
  for (genvar g = 0; g < 8; g++) begin : g_total
    logic [10:0]        group_best;
    logic signed [10:0] relative;
    logic signed [8:0]  branch_value;
    assign group_best = modulo_max(pair_best[g][0], pair_best[g][1]);
    assign relative = group_best - beta_zero;
    assign branch_value = branch_stage[g];
    assign total_next[g] = 12'(relative) + 12'(branch_value);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++) begin
        total[g] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        systematic_stage[i] <= '0;
      end
    end else begin
      for (int g = 0; g < 8; g++) begin
        total[g] <= total_next[g];
      end
      for (int i = 0; i < 3; i++) begin
        systematic_stage[i] <= branch_stage[2 * i + 2];
      end
    end
  end

  // Best total per input and per parity, then the ratios to input 00 and parity 0
  for (genvar z = 0; z < 4; z++) begin : g_input_best
    assign input_best[z] = larger(total[2 * z], total[2 * z + 1]);
  end

  assign parity_one = larger(larger(total[1], total[3]), larger(total[5], total[7]));
  assign parity_zero = larger(larger(total[0], total[2]), larger(total[4], total[6]));

  for (genvar i = 0; i < 3; i++) begin : g_ratio
    assign ratio_next[i] = 13'(input_best[i + 1]) - 13'(input_best[0]);
  end

  assign parity_ratio_next = 13'(parity_one) - 13'(parity_zero);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        ratio[i] <= '0;
        systematic[i] <= '0;
      end
      parity_ratio <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        ratio[i] <= ratio_next[i];
        systematic[i] <= systematic_stage[i];
      end
      parity_ratio <= parity_ratio_next;
    end
  end

  // Scale and clip the extrinsic or a-posteriori fields
  for (genvar i = 0; i < 3; i++) begin : g_extrinsic
    assign ratio_wide[i] = 16'(ratio[i]);
    assign extrinsic[i] = ratio_wide[i] - 16'(systematic[i]);
  end

  assign posterior_a = ((ratio_wide[1] > ratio_wide[2]) ? ratio_wide[1] : ratio_wide[2])
                     - ((ratio_wide[0] > 16'sd0) ? ratio_wide[0] : 16'sd0);
  assign posterior_b = ((ratio_wide[0] > ratio_wide[2]) ? ratio_wide[0] : ratio_wide[2])
                     - ((ratio_wide[1] > 16'sd0) ? ratio_wide[1] : 16'sd0);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      field_next[i] = clip_field((16'sd3 * extrinsic[i]) >>> 2);
    end
    if (posterior) begin
      field_next[0] = clip_field(posterior_a >>> 2);
      field_next[1] = clip_field(posterior_b >>> 2);
      field_next[2] = clip_field(16'(parity_ratio) >>> 2);
    end
    if (parity_ratio > 13'sd127) begin
      papp_next = 4'd7;
    end else if (parity_ratio < -13'sd112) begin
      papp_next = 4'h9;
    end else begin
      papp_next = 4'(parity_ratio >>> 4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_x0 <= '0;
      out_x1 <= '0;
      out_x2 <= '0;
      out_papp <= '0;
    end else begin
      out_x0 <= field_next[0];
      out_x1 <= field_next[1];
      out_x2 <= field_next[2];
      out_papp <= papp_next;
    end
  end

endmodule
