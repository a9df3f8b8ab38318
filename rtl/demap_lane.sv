// Demapper lane

module demap_lane #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic [17:0]          sample,
  input  logic [17:0]          estimate,
  input  logic [5:0]           noise,
  input  logic [3:0]           load,
  input  logic                 erase,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic [9:0][6:0]      llr,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam int STAGES = 8;

  // Fold one level: 2^weight * energy - |previous|
  function automatic logic signed [24:0] fold(
    input logic signed [24:0] previous,
    input logic        [19:0] energy,
    input logic        [2:0]  weight
  );
    logic signed [24:0] scaled;
    logic signed [24:0] magnitude;
    scaled = $signed({5'd0, energy}) <<< weight;
    magnitude = previous[24] ? -previous : previous;
    fold = scaled - magnitude;
  endfunction

  // Clip to -63..63 and negate
  function automatic logic [6:0] clip_negate(input logic signed [24:0] metric);
    if (metric > 25'sd63) begin
      clip_negate = 7'h41;
    end else if (metric < -25'sd63) begin
      clip_negate = 7'h3f;
    end else begin
      clip_negate = 7'(-metric);
    end
  endfunction

  // Carry the tag alongside the data
  logic [STAGES-1:0][TAG_WIDTH-1:0] tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (advance) begin
      tag <= {tag[STAGES-2:0], tag_in};
    end
  end

  assign tag_out = tag[STAGES-1];

  // Stage 0: inputs
  logic [3:0]        load_clamped;
  logic signed [8:0] s0_y_i;
  logic signed [8:0] s0_y_q;
  logic signed [8:0] s0_h_i;
  logic signed [8:0] s0_h_q;
  logic [5:0]        s0_noise;
  logic [2:0]        s0_bits_i;
  logic [2:0]        s0_bits_q;
  logic              s0_erase;

  assign load_clamped = (load > 4'd10) ? 4'd10 : load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_y_i <= '0;
      s0_y_q <= '0;
      s0_h_i <= '0;
      s0_h_q <= '0;
      s0_noise <= '0;
      s0_bits_i <= '0;
      s0_bits_q <= '0;
      s0_erase <= 1'b0;
    end else if (advance) begin
      s0_y_i <= sample[8:0];
      s0_y_q <= sample[17:9];
      s0_h_i <= estimate[8:0];
      s0_h_q <= estimate[17:9];
      s0_noise <= noise;
      s0_bits_i <= 3'((load_clamped + 4'd1) >> 1);
      s0_bits_q <= 3'(load_clamped >> 1);
      s0_erase <= erase;
    end
  end

  // Stage 1: products and noise weight
  logic [8:0]         multiplier;
  logic signed [17:0] s1_yi_hi;
  logic signed [17:0] s1_yq_hq;
  logic signed [17:0] s1_yq_hi;
  logic signed [17:0] s1_yi_hq;
  logic [16:0]        s1_hi_hi;
  logic [16:0]        s1_hq_hq;
  logic [8:0]         s1_multiplier;
  logic [4:0]         s1_shift;
  logic [2:0]         s1_bits_i;
  logic [2:0]         s1_bits_q;
  logic               s1_erase;

  always_comb begin
    case (s0_noise[1:0])
      2'd0:    multiplier = 9'd256;
      2'd1:    multiplier = 9'd215;
      2'd2:    multiplier = 9'd181;
      default: multiplier = 9'd152;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_yi_hi <= '0;
      s1_yq_hq <= '0;
      s1_yq_hi <= '0;
      s1_yi_hq <= '0;
      s1_hi_hi <= '0;
      s1_hq_hq <= '0;
      s1_multiplier <= '0;
      s1_shift <= '0;
      s1_bits_i <= '0;
      s1_bits_q <= '0;
      s1_erase <= 1'b0;
    end else if (advance) begin
      s1_yi_hi <= s0_y_i * s0_h_i;
      s1_yq_hq <= s0_y_q * s0_h_q;
      s1_yq_hi <= s0_y_q * s0_h_i;
      s1_yi_hq <= s0_y_i * s0_h_q;
      s1_hi_hi <= s0_h_i * s0_h_i;
      s1_hq_hq <= s0_h_q * s0_h_q;
      s1_multiplier <= multiplier;
      s1_shift <= 5'd6 + 5'(s0_noise[5:2]);
      s1_bits_i <= s0_bits_i;
      s1_bits_q <= s0_bits_q;
      s1_erase <= s0_erase;
    end
  end

  // Stage 2: equalized point and energy
  logic signed [18:0] s2_z_i;
  logic signed [18:0] s2_z_q;
  logic [17:0]        s2_energy;
  logic [8:0]         s2_multiplier;
  logic [4:0]         s2_shift;
  logic [2:0]         s2_bits_i;
  logic [2:0]         s2_bits_q;
  logic               s2_erase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_z_i <= '0;
      s2_z_q <= '0;
      s2_energy <= '0;
      s2_multiplier <= '0;
      s2_shift <= '0;
      s2_bits_i <= '0;
      s2_bits_q <= '0;
      s2_erase <= 1'b0;
    end else if (advance) begin
      s2_z_i <= s1_yi_hi + s1_yq_hq;
      s2_z_q <= s1_yq_hi - s1_yi_hq;
      s2_energy <= s1_hi_hi + s1_hq_hq;
      s2_multiplier <= s1_multiplier;
      s2_shift <= s1_shift;
      s2_bits_i <= s1_bits_i;
      s2_bits_q <= s1_bits_q;
      s2_erase <= s1_erase;
    end
  end

  // Stage 3: noise weight
  logic signed [27:0] s3_z_i;
  logic signed [27:0] s3_z_q;
  logic [26:0]        s3_energy;
  logic [4:0]         s3_shift;
  logic [2:0]         s3_bits_i;
  logic [2:0]         s3_bits_q;
  logic               s3_erase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_z_i <= '0;
      s3_z_q <= '0;
      s3_energy <= '0;
      s3_shift <= '0;
      s3_bits_i <= '0;
      s3_bits_q <= '0;
      s3_erase <= 1'b0;
    end else if (advance) begin
      s3_z_i <= s2_z_i * $signed({1'b0, s2_multiplier});
      s3_z_q <= s2_z_q * $signed({1'b0, s2_multiplier});
      s3_energy <= s2_energy * s2_multiplier;
      s3_shift <= s2_shift;
      s3_bits_i <= s2_bits_i;
      s3_bits_q <= s2_bits_q;
      s3_erase <= s2_erase;
    end
  end

  // Stage 4: noise shift, rounding toward minus infinity
  logic signed [21:0] s4_z_i;
  logic signed [21:0] s4_z_q;
  logic [19:0]        s4_energy;
  logic [2:0]         s4_bits_i;
  logic [2:0]         s4_bits_q;
  logic               s4_erase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_z_i <= '0;
      s4_z_q <= '0;
      s4_energy <= '0;
      s4_bits_i <= '0;
      s4_bits_q <= '0;
      s4_erase <= 1'b0;
    end else if (advance) begin
      s4_z_i <= 22'(s3_z_i >>> s3_shift);
      s4_z_q <= 22'(s3_z_q >>> s3_shift);
      s4_energy <= 20'(s3_energy >> s3_shift);
      s4_bits_i <= s3_bits_i;
      s4_bits_q <= s3_bits_q;
      s4_erase <= s3_erase;
    end
  end

  // Stage 5: levels 0 to 2 of both axes
  logic signed [1:0][24:0] level0;
  logic signed [1:0][24:0] level1;
  logic signed [1:0][24:0] level2;
  logic [1:0][2:0]         axis_bits4;
  logic [1:0][2:0][6:0]    s5_llr;
  logic signed [1:0][24:0] s5_level;
  logic [19:0]             s5_energy;
  logic [1:0][2:0]         s5_bits;
  logic                    s5_erase;

  assign axis_bits4[0] = s4_bits_i;
  assign axis_bits4[1] = s4_bits_q;
  assign level0[0] = 25'(s4_z_i);
  assign level0[1] = 25'(s4_z_q);

  for (genvar axis = 0; axis < 2; axis++) begin : g_fold_low
    assign level1[axis] = fold(level0[axis], s4_energy, axis_bits4[axis] - 3'd1);
    assign level2[axis] = fold(level1[axis], s4_energy, axis_bits4[axis] - 3'd2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_llr <= '0;
      s5_level <= '0;
      s5_energy <= '0;
      s5_bits <= '0;
      s5_erase <= 1'b0;
    end else if (advance) begin
      for (int axis = 0; axis < 2; axis++) begin
        s5_llr[axis][0] <= clip_negate(level0[axis]);
        s5_llr[axis][1] <= clip_negate(level1[axis]);
        s5_llr[axis][2] <= clip_negate(level2[axis]);
      end
      s5_level <= level2;
      s5_energy <= s4_energy;
      s5_bits <= axis_bits4;
      s5_erase <= s4_erase;
    end
  end

  // Stage 6: levels 3 and 4
  logic signed [1:0][24:0] level3;
  logic signed [1:0][24:0] level4;
  logic [1:0][4:0][6:0]    s6_llr;
  logic [1:0][2:0]         s6_bits;
  logic                    s6_erase;

  for (genvar axis = 0; axis < 2; axis++) begin : g_fold_high
    assign level3[axis] = fold(s5_level[axis], s5_energy, s5_bits[axis] - 3'd3);
    assign level4[axis] = fold(level3[axis], s5_energy, s5_bits[axis] - 3'd4);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_llr <= '0;
      s6_bits <= '0;
      s6_erase <= 1'b0;
    end else if (advance) begin
      for (int axis = 0; axis < 2; axis++) begin
        s6_llr[axis][2:0] <= s5_llr[axis];
        s6_llr[axis][3] <= clip_negate(level3[axis]);
        s6_llr[axis][4] <= clip_negate(level4[axis]);
      end
      s6_bits <= s5_bits;
      s6_erase <= s5_erase;
    end
  end

  // Stage 7: I bits, then Q bits, zero when erased
  logic [9:0][6:0] ordered;

  always_comb begin
    ordered = '0;
    for (int j = 0; j < 10; j++) begin
      if (j < 5 && 3'(j) < s6_bits[0]) begin
        ordered[j] = s6_llr[0][j];
      end
      for (int k = 0; k < 5; k++) begin
        if (3'(k) < s6_bits[1] && 4'(k) + 4'(s6_bits[0]) == 4'(j)) begin
          ordered[j] = s6_llr[1][k];
        end
      end
    end
    if (s6_erase) begin
      ordered = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr <= '0;
    end else if (advance) begin
      llr <= ordered;
    end
  end

endmodule
