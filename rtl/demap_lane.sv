// Demapper lane

module demap_lane #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 clear,
  input  logic                 valid_in,
  input  logic [17:0]          sample,
  input  logic [17:0]          estimate,
  input  logic [5:0]           noise,
  input  logic [3:0]           load,
  input  logic                 erase,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic [9:0][6:0]      llr,
  output logic                 valid_out,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam int STAGES = 10;

  // Fold one level: 2^weight * energy - |previous|
  function automatic logic signed [24:0] fold(
    input logic signed [24:0] previous,
    input logic        [19:0] energy,
    input logic        [2:0]  weight
  );
    logic signed [24:0] scaled;
    logic signed [24:0] operand;
    scaled = $signed({5'd0, energy}) <<< weight;
    operand = previous[24] ? previous : ~previous;
    fold = scaled + operand + 25'(!previous[24]);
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

  // Carry the valid bit and the tag alongside the data
  logic [STAGES-1:0]                valid;
  logic [STAGES-1:0][TAG_WIDTH-1:0] tag;

  // Drop every carrier in the lanes on clear, so that a new sweep never sees
  // a carrier of the sweep before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-2:0], valid_in};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (advance) begin
      tag <= {tag[STAGES-2:0], tag_in};
    end
  end

  assign valid_out = valid[STAGES-1];
  assign tag_out = tag[STAGES-1];

  // Register the inputs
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

  // Multiply sample and estimate
  logic [4:0]         terms;
  logic signed [17:0] s1_yi_hi;
  logic signed [17:0] s1_yq_hq;
  logic signed [17:0] s1_yq_hi;
  logic signed [17:0] s1_yi_hq;
  logic [16:0]        s1_hi_hi;
  logic [16:0]        s1_hq_hq;
  logic [4:0]         s1_terms;
  logic [4:0]         s1_shift;
  logic [4:0]         s1_energy_shift;
  logic [2:0]         s1_bits_i;
  logic [2:0]         s1_bits_q;
  logic               s1_erase;

  // Add the scale to the shifts. The estimate is held in units of 2^-F with
  // F = ceil(b/2) - 1, so the point takes F more bits of shift and the energy 2F.
  logic [2:0] scale;
  logic [4:0] exponent;

  assign scale = (s0_bits_i == 3'd0) ? 3'd0 : s0_bits_i - 3'd1;
  assign exponent = 5'd6 + 5'(s0_noise[5:2]);

  // Weight m = 256 - k, with k = 0, 41, 75 or 104 as a sum of the terms
  // 64, 32, 8, 2 and 1 (bits 4 to 0)
  always_comb begin
    case (s0_noise[1:0])
      2'd0:    terms = 5'b00000;
      2'd1:    terms = 5'b01101;
      2'd2:    terms = 5'b10111;
      default: terms = 5'b11100;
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
      s1_terms <= '0;
      s1_shift <= '0;
      s1_energy_shift <= '0;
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
      s1_terms <= terms;
      s1_shift <= exponent + 5'(scale);
      s1_energy_shift <= exponent + 5'({scale, 1'b0});
      s1_bits_i <= s0_bits_i;
      s1_bits_q <= s0_bits_q;
      s1_erase <= s0_erase;
    end
  end

  // Sum the equalized point and the energy
  logic signed [18:0] s2_z_i;
  logic signed [18:0] s2_z_q;
  logic [17:0]        s2_energy;
  logic [4:0]         s2_terms;
  logic [4:0]         s2_shift;
  logic [4:0]         s2_energy_shift;
  logic [2:0]         s2_bits_i;
  logic [2:0]         s2_bits_q;
  logic               s2_erase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_z_i <= '0;
      s2_z_q <= '0;
      s2_energy <= '0;
      s2_terms <= '0;
      s2_shift <= '0;
      s2_energy_shift <= '0;
      s2_bits_i <= '0;
      s2_bits_q <= '0;
      s2_erase <= 1'b0;
    end else if (advance) begin
      s2_z_i <= s1_yi_hi + s1_yq_hq;
      s2_z_q <= s1_yq_hi - s1_yi_hq;
      s2_energy <= s1_hi_hi + s1_hq_hq;
      s2_terms <= s1_terms;
      s2_shift <= s1_shift;
      s2_energy_shift <= s1_energy_shift;
      s2_bits_i <= s1_bits_i;
      s2_bits_q <= s1_bits_q;
      s2_erase <= s1_erase;
    end
  end

  // Weigh by the noise mantissa
  logic signed [27:0] s3_z_i;
  logic signed [27:0] s3_z_q;
  logic [26:0]        s3_energy;
  logic [4:0]         s3_shift;
  logic [4:0]         s3_energy_shift;
  logic [2:0]         s3_bits_i;
  logic [2:0]         s3_bits_q;
  logic               s3_erase;

  function automatic logic signed [27:0] weigh(input logic signed [18:0] value, input logic [4:0] selection);
    logic signed [27:0] wide;
    wide = 28'(value);
    weigh = (wide <<< 8)
            - (selection[4] ? (wide <<< 6) : 28'sd0)
            - (selection[3] ? (wide <<< 5) : 28'sd0)
            - (selection[2] ? (wide <<< 3) : 28'sd0)
            - (selection[1] ? (wide <<< 1) : 28'sd0)
            - (selection[0] ? wide : 28'sd0);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_z_i <= '0;
      s3_z_q <= '0;
      s3_energy <= '0;
      s3_shift <= '0;
      s3_energy_shift <= '0;
      s3_bits_i <= '0;
      s3_bits_q <= '0;
      s3_erase <= 1'b0;
    end else if (advance) begin
      s3_z_i <= weigh(s2_z_i, s2_terms);
      s3_z_q <= weigh(s2_z_q, s2_terms);
      s3_energy <= 27'(weigh($signed({1'b0, s2_energy}), s2_terms));
      s3_shift <= s2_shift;
      s3_energy_shift <= s2_energy_shift;
      s3_bits_i <= s2_bits_i;
      s3_bits_q <= s2_bits_q;
      s3_erase <= s2_erase;
    end
  end

  // Shift by the noise exponent and the scale, rounding toward minus infinity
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
      s4_energy <= 20'(s3_energy >> s3_energy_shift);
      s4_bits_i <= s3_bits_i;
      s4_bits_q <= s3_bits_q;
      s4_erase <= s3_erase;
    end
  end

  // Fold one level of both axes per stage
  logic signed [4:0][1:0][24:0] level;
  logic [4:0][19:0]             level_energy;
  logic [4:0][1:0][2:0]         level_bits;
  logic [4:0]                   level_erase;
  logic [4:0][1:0][4:0][6:0]    level_llr;

  assign level[0][0] = 25'(s4_z_i);
  assign level[0][1] = 25'(s4_z_q);
  assign level_energy[0] = s4_energy;
  assign level_bits[0][0] = s4_bits_i;
  assign level_bits[0][1] = s4_bits_q;
  assign level_erase[0] = s4_erase;
  assign level_llr[0] = '0;

  for (genvar k = 1; k < 5; k++) begin : g_level
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level[k] <= '0;
        level_energy[k] <= '0;
        level_bits[k] <= '0;
        level_erase[k] <= 1'b0;
        level_llr[k] <= '0;
      end else if (advance) begin
        for (int axis = 0; axis < 2; axis++) begin
          level[k][axis] <= fold(level[k - 1][axis], level_energy[k - 1], level_bits[k - 1][axis] - 3'(k));
          for (int i = 0; i < k - 1; i++) begin
            level_llr[k][axis][i] <= level_llr[k - 1][axis][i];
          end
          level_llr[k][axis][k - 1] <= clip_negate(level[k - 1][axis]);
        end
        level_energy[k] <= level_energy[k - 1];
        level_bits[k] <= level_bits[k - 1];
        level_erase[k] <= level_erase[k - 1];
      end
    end
  end

  // Order the I bits, then the Q bits, and zero an erased carrier
  logic [1:0][4:0][6:0] axis_llr;
  logic [1:0][2:0]      axis_bits;
  logic [9:0][6:0]      ordered;

  always_comb begin
    axis_bits = level_bits[4];
    for (int axis = 0; axis < 2; axis++) begin
      axis_llr[axis] = level_llr[4][axis];
      axis_llr[axis][4] = clip_negate(level[4][axis]);
    end
  end

  always_comb begin
    ordered = '0;
    for (int j = 0; j < 10; j++) begin
      if (j < 5 && 3'(j) < axis_bits[0]) begin
        ordered[j] = axis_llr[0][j];
      end
      for (int k = 0; k < 5; k++) begin
        if (3'(k) < axis_bits[1] && 4'(k) + 4'(axis_bits[0]) == 4'(j)) begin
          ordered[j] = axis_llr[1][k];
        end
      end
    end
    if (level_erase[4]) begin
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
