// Re-estimator channel and noise update

module reest_update #(
  parameter int COMMON_WIDTH = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          step,
  input  logic                          phase,
  input  logic [7:0]                    gain,

  // Sums of a carrier pair, held for two steps from a phase-0 step
  input  logic                          pair_valid,
  input  logic [COMMON_WIDTH-1:0]       pair_common,
  input  logic signed [1:0][16:0]       sum_re,
  input  logic signed [1:0][16:0]       sum_im,
  input  logic [1:0][11:0]              sum_energy,
  input  logic [1:0][29:0]              sum_power,
  input  logic [1:0][1:0]               sum_count,
  input  logic [1:0][17:0]              estimate,
  input  logic [1:0][5:0]               noise,

  // New estimates, with a phase-0 step
  output logic                          result_valid,
  output logic [COMMON_WIDTH-1:0]       result_common,
  output logic [1:0][17:0]              result_estimate,
  output logic [1:0][5:0]               result_noise
);

  // Each stage takes the even carrier in one step and the odd one in the
  // next, and the stages alternate, so every register field lives two steps.
  logic carrier1;
  logic carrier2;
  logic carrier3;
  logic carrier4;

  assign carrier1 = phase;
  assign carrier2 = !phase;
  assign carrier3 = phase;
  assign carrier4 = !phase;

  // Stage 1: reciprocal, h*N and the new noise code
  logic [11:0]        energy1;
  logic [4:0]         exponent1;
  logic [1:0]         fraction1;
  logic [8:0]         reciprocal;
  logic [29:0]        mean_power;
  logic [5:0]         power_code;
  logic [1:0]         count1;
  logic signed [8:0]  h_i1;
  logic signed [8:0]  h_q1;

  assign energy1 = sum_energy[carrier1];
  assign count1 = sum_count[carrier1];
  assign h_i1 = estimate[carrier1][8:0];
  assign h_q1 = estimate[carrier1][17:9];
  assign mean_power = (count1 == 2'd2) ? (sum_power[carrier1] >> 1) : sum_power[carrier1];

  reest_log_code #(
    .WIDTH (12)
  ) u_energy_log (
    .value    (energy1),
    .exponent (exponent1),
    .fraction (fraction1),
    .code     ()
  );

  reest_log_code #(
    .WIDTH (30)
  ) u_power_log (
    .value    (mean_power),
    .exponent (),
    .fraction (),
    .code     (power_code)
  );

  always_comb begin
    case (fraction1)
      2'd0:    reciprocal = 9'd256;
      2'd1:    reciprocal = 9'd205;
      2'd2:    reciprocal = 9'd171;
      default: reciprocal = 9'd146;
    endcase
  end

  logic                          valid2;
  logic [COMMON_WIDTH-1:0]       common2;
  logic signed [1:0][16:0]       sum_re2;
  logic signed [1:0][16:0]       sum_im2;
  logic signed [1:0][20:0]       scaled_i2;
  logic signed [1:0][20:0]       scaled_q2;
  logic [1:0][15:0]              weight2;
  logic [1:0][3:0]               exponent2;
  logic [1:0]                    update2;
  logic [1:0][17:0]              estimate2;
  logic [1:0][5:0]               noise2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      common2 <= '0;
      sum_re2 <= '0;
      sum_im2 <= '0;
      scaled_i2 <= '0;
      scaled_q2 <= '0;
      weight2 <= '0;
      exponent2 <= '0;
      update2 <= '0;
      estimate2 <= '0;
      noise2 <= '0;
    end else if (step) begin
      if (!carrier1) begin
        valid2 <= pair_valid;
        common2 <= pair_common;
      end
      sum_re2[carrier1] <= sum_re[carrier1];
      sum_im2[carrier1] <= sum_im[carrier1];
      scaled_i2[carrier1] <= h_i1 * $signed({1'b0, energy1});
      scaled_q2[carrier1] <= h_q1 * $signed({1'b0, energy1});
      weight2[carrier1] <= gain * reciprocal;
      exponent2[carrier1] <= exponent1[3:0];
      update2[carrier1] <= energy1 != 12'd0;
      estimate2[carrier1] <= estimate[carrier1];
      noise2[carrier1] <= (count1 == 2'd0) ? noise[carrier1]
                                           : 6'((7'(noise[carrier1]) + 7'(power_code)) >> 1);
    end
  end

  // Stage 2: D = sum of y*conj(x) - h*N, which equals the sum of e*conj(x)
  logic                          valid3;
  logic [COMMON_WIDTH-1:0]       common3;
  logic signed [1:0][21:0]       delta_i3;
  logic signed [1:0][21:0]       delta_q3;
  logic [1:0][15:0]              weight3;
  logic [1:0][3:0]               exponent3;
  logic [1:0]                    update3;
  logic [1:0][17:0]              estimate3;
  logic [1:0][5:0]               noise3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      common3 <= '0;
      delta_i3 <= '0;
      delta_q3 <= '0;
      weight3 <= '0;
      exponent3 <= '0;
      update3 <= '0;
      estimate3 <= '0;
      noise3 <= '0;
    end else if (step) begin
      if (!carrier2) begin
        valid3 <= valid2;
        common3 <= common2;
      end
      delta_i3[carrier2] <= $signed(sum_re2[carrier2]) - $signed(scaled_i2[carrier2]);
      delta_q3[carrier2] <= $signed(sum_im2[carrier2]) - $signed(scaled_q2[carrier2]);
      weight3[carrier2] <= weight2[carrier2];
      exponent3[carrier2] <= exponent2[carrier2];
      update3[carrier2] <= update2[carrier2];
      estimate3[carrier2] <= estimate2[carrier2];
      noise3[carrier2] <= noise2[carrier2];
    end
  end

  // Stage 3: D * EST_GAIN * r
  logic                          valid4;
  logic [COMMON_WIDTH-1:0]       common4;
  logic signed [1:0][37:0]       product_i4;
  logic signed [1:0][37:0]       product_q4;
  logic [1:0][3:0]               exponent4;
  logic [1:0]                    update4;
  logic [1:0][17:0]              estimate4;
  logic [1:0][5:0]               noise4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      common4 <= '0;
      product_i4 <= '0;
      product_q4 <= '0;
      exponent4 <= '0;
      update4 <= '0;
      estimate4 <= '0;
      noise4 <= '0;
    end else if (step) begin
      if (!carrier3) begin
        valid4 <= valid3;
        common4 <= common3;
      end
      product_i4[carrier3] <= $signed(delta_i3[carrier3]) * $signed({1'b0, weight3[carrier3]});
      product_q4[carrier3] <= $signed(delta_q3[carrier3]) * $signed({1'b0, weight3[carrier3]});
      exponent4[carrier3] <= exponent3[carrier3];
      update4[carrier3] <= update3[carrier3];
      estimate4[carrier3] <= estimate3[carrier3];
      noise4[carrier3] <= noise3[carrier3];
    end
  end

  // Stage 4: shift by 16 + e2, add and clip
  function automatic logic [8:0] step_axis(
    input logic signed [8:0]  current,
    input logic signed [37:0] product,
    input logic [3:0]         exponent
  );
    logic signed [21:0] change;
    logic signed [22:0] sum;
    change = 22'((product >>> 16) >>> exponent);
    sum = current + change;
    if (sum > 23'sd255) begin
      step_axis = 9'd255;
    end else if (sum < -23'sd256) begin
      step_axis = 9'h100;
    end else begin
      step_axis = sum[8:0];
    end
  endfunction

  logic [17:0] estimate_new;
  logic [17:0] first_estimate;
  logic [5:0]  first_noise;

  always_comb begin
    estimate_new = estimate4[carrier4];
    if (update4[carrier4]) begin
      estimate_new[8:0] = step_axis(estimate4[carrier4][8:0], product_i4[carrier4], exponent4[carrier4]);
      estimate_new[17:9] = step_axis(estimate4[carrier4][17:9], product_q4[carrier4], exponent4[carrier4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_estimate <= '0;
      first_noise <= '0;
    end else if (step && !carrier4) begin
      first_estimate <= estimate_new;
      first_noise <= noise4[0];
    end
  end

  assign result_valid = valid4 && carrier4;
  assign result_common = common4;
  assign result_estimate = {estimate_new, first_estimate};
  assign result_noise = {noise4[1], first_noise};

endmodule
