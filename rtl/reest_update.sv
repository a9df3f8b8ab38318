// Re-estimator channel and noise update

module reest_update #(
  parameter int COMMON_WIDTH = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          step,
  input  logic [7:0]                    gain,

  // Sums of one carrier per step, the even carrier of a pair first
  input  logic                          carrier_valid,
  input  logic                          carrier_last,
  input  logic [COMMON_WIDTH-1:0]       pair_common,
  input  logic signed [19:0]            sum_re,
  input  logic signed [19:0]            sum_im,
  input  logic [11:0]                   sum_energy,
  input  logic [29:0]                   sum_power,
  input  logic [1:0]                    sum_count,
  input  logic [17:0]                   estimate,
  input  logic [5:0]                    noise,
  input  logic [2:0]                    scale,

  // New estimates of both carriers, with the odd carrier's step
  output logic                          result_valid,
  output logic [COMMON_WIDTH-1:0]       result_common,
  output logic [1:0][17:0]              result_estimate,
  output logic [1:0][5:0]               result_noise
);

  // Look up the reciprocal of N and form h*N
  logic [11:0]        energy1;
  logic [4:0]         exponent1;
  logic [1:0]         fraction1;
  logic [8:0]         reciprocal;
  logic [29:0]        mean_power;
  logic [1:0]         count1;
  logic signed [8:0]  h_i1;
  logic signed [8:0]  h_q1;

  assign energy1 = sum_energy;
  assign count1 = sum_count;
  assign h_i1 = estimate[8:0];
  assign h_q1 = estimate[17:9];
  assign mean_power = (count1 == 2'd2) ? (sum_power >> 1) : sum_power;

  reest_log_code #(
    .WIDTH (12)
  ) u_energy_log (
    .value    (energy1),
    .exponent (exponent1),
    .fraction (fraction1),
    .code     ()
  );

  always_comb begin
    case (fraction1)
      2'd0:    reciprocal = 9'd256;
      2'd1:    reciprocal = 9'd205;
      2'd2:    reciprocal = 9'd171;
      default: reciprocal = 9'd146;
    endcase
  end

  logic                    valid2;
  logic                    last2;
  logic [COMMON_WIDTH-1:0] common2;
  logic signed [19:0]      sum_re2;
  logic signed [19:0]      sum_im2;
  logic signed [20:0]      scaled_i2;
  logic signed [20:0]      scaled_q2;
  logic [8:0]              reciprocal2;
  logic [29:0]             mean_power2;
  logic [1:0]              count2;
  logic [3:0]              exponent2;
  logic                    update2;
  logic [17:0]             estimate2;
  logic [5:0]              noise2;
  logic [2:0]              scale2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      last2 <= 1'b0;
      common2 <= '0;
      sum_re2 <= '0;
      sum_im2 <= '0;
      scaled_i2 <= '0;
      scaled_q2 <= '0;
      reciprocal2 <= '0;
      mean_power2 <= '0;
      count2 <= '0;
      exponent2 <= '0;
      update2 <= 1'b0;
      estimate2 <= '0;
      noise2 <= '0;
      scale2 <= '0;
    end else if (step) begin
      valid2 <= carrier_valid;
      last2 <= carrier_last;
      common2 <= pair_common;
      sum_re2 <= sum_re;
      sum_im2 <= sum_im;
      scaled_i2 <= h_i1 * $signed({1'b0, energy1});
      scaled_q2 <= h_q1 * $signed({1'b0, energy1});
      reciprocal2 <= reciprocal;
      mean_power2 <= mean_power;
      count2 <= count1;
      exponent2 <= exponent1[3:0];
      update2 <= energy1 != 12'd0;
      estimate2 <= estimate;
      noise2 <= noise;
      scale2 <= scale;
    end
  end

  // Form D = sum of 2^F*y*conj(x) - h*N, which equals the sum of e*conj(x),
  // the gain product and the raw code of the mean power
  logic [4:0] power_exponent;
  logic [1:0] power_fraction;

  reest_log_code #(
    .WIDTH (30)
  ) u_power_log (
    .value    (mean_power2),
    .exponent (power_exponent),
    .fraction (power_fraction),
    .code     ()
  );

  logic                    valid3;
  logic                    last3;
  logic [COMMON_WIDTH-1:0] common3;
  logic signed [21:0]      delta_i3;
  logic signed [21:0]      delta_q3;
  logic [15:0]             weight3;
  logic [3:0]              exponent3;
  logic                    update3;
  logic [17:0]             estimate3;
  logic [5:0]              noise3;
  logic [6:0]              power_raw3;
  logic [1:0]              count3;
  logic [2:0]              scale3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      last3 <= 1'b0;
      common3 <= '0;
      delta_i3 <= '0;
      delta_q3 <= '0;
      weight3 <= '0;
      exponent3 <= '0;
      update3 <= 1'b0;
      estimate3 <= '0;
      noise3 <= '0;
      power_raw3 <= '0;
      count3 <= '0;
      scale3 <= '0;
    end else if (step) begin
      valid3 <= valid2;
      last3 <= last2;
      common3 <= common2;
      delta_i3 <= sum_re2 - scaled_i2;
      delta_q3 <= sum_im2 - scaled_q2;
      weight3 <= gain * reciprocal2;
      exponent3 <= exponent2;
      update3 <= update2;
      estimate3 <= estimate2;
      noise3 <= noise2;
      power_raw3 <= {power_exponent, power_fraction};
      count3 <= count2;
      scale3 <= scale2;
    end
  end

  // Take the code of the mean power in 2^-F units: codeF(v) = 0 for v < 2^(2F),
  // else min(63, 4*floor(log2 v) + f - 8F)
  function automatic logic [5:0] scaled_code(input logic [6:0] raw, input logic [2:0] precision);
    logic signed [7:0] difference;
    difference = $signed({1'b0, raw}) - $signed({2'b00, precision, 3'd0});
    if (difference < 8'sd0) begin
      scaled_code = 6'd0;
    end else if (difference > 8'sd63) begin
      scaled_code = 6'd63;
    end else begin
      scaled_code = difference[5:0];
    end
  endfunction

  // Multiply D by EST_GAIN * r, in two halves of the weight, and average the
  // noise code
  logic                    valid4;
  logic                    last4;
  logic [COMMON_WIDTH-1:0] common4;
  logic signed [1:0][29:0] low_i4;
  logic signed [1:0][29:0] low_q4;
  logic [3:0]              exponent4;
  logic                    update4;
  logic [17:0]             estimate4;
  logic [5:0]              noise4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      last4 <= 1'b0;
      common4 <= '0;
      low_i4 <= '0;
      low_q4 <= '0;
      exponent4 <= '0;
      update4 <= 1'b0;
      estimate4 <= '0;
      noise4 <= '0;
    end else if (step) begin
      valid4 <= valid3;
      last4 <= last3;
      common4 <= common3;
      low_i4[0] <= delta_i3 * $signed({1'b0, weight3[7:0]});
      low_i4[1] <= delta_i3 * $signed({1'b0, weight3[15:8]});
      low_q4[0] <= delta_q3 * $signed({1'b0, weight3[7:0]});
      low_q4[1] <= delta_q3 * $signed({1'b0, weight3[15:8]});
      exponent4 <= exponent3;
      update4 <= update3;
      estimate4 <= estimate3;
      noise4 <= (count3 == 2'd0) ? noise3 : 6'((7'(noise3) + 7'(scaled_code(power_raw3, scale3))) >> 1);
    end
  end

  // Add the halves and cut at bit 15 + e2
  function automatic logic signed [22:0] cut(
    input logic signed [29:0] low,
    input logic signed [29:0] high,
    input logic [3:0]         exponent
  );
    logic signed [37:0] product;
    product = 38'(low) + (38'(high) <<< 8);
    cut = 23'((product >>> 15) >>> exponent);
  endfunction

  logic                    valid5;
  logic                    last5;
  logic [COMMON_WIDTH-1:0] common5;
  logic signed [22:0]      scaled_i5;
  logic signed [22:0]      scaled_q5;
  logic                    update5;
  logic [17:0]             estimate5;
  logic [5:0]              noise5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      last5 <= 1'b0;
      common5 <= '0;
      scaled_i5 <= '0;
      scaled_q5 <= '0;
      update5 <= 1'b0;
      estimate5 <= '0;
      noise5 <= '0;
    end else if (step) begin
      valid5 <= valid4;
      last5 <= last4;
      common5 <= common4;
      scaled_i5 <= cut($signed(low_i4[0]), $signed(low_i4[1]), exponent4);
      scaled_q5 <= cut($signed(low_q4[0]), $signed(low_q4[1]), exponent4);
      update5 <= update4;
      estimate5 <= estimate4;
      noise5 <= noise4;
    end
  end

  // Round to nearest, add and clip: (2h + scaled + 1) / 2 rounds once
  // instead of twice
  function automatic logic [8:0] step_axis(
    input logic signed [8:0]  current,
    input logic signed [22:0] scaled
  );
    logic signed [24:0] twice;
    logic signed [23:0] sum;
    twice = (25'(current) <<< 1) + 25'(scaled) + 25'sd1;
    sum = 24'(twice >>> 1);
    if (sum > 24'sd255) begin
      step_axis = 9'd255;
    end else if (sum < -24'sd256) begin
      step_axis = 9'h100;
    end else begin
      step_axis = sum[8:0];
    end
  endfunction

  logic [17:0] estimate_new;
  logic [17:0] first_estimate;
  logic [5:0]  first_noise;

  always_comb begin
    estimate_new = estimate5;
    if (update5) begin
      estimate_new[8:0] = step_axis(estimate5[8:0], scaled_i5);
      estimate_new[17:9] = step_axis(estimate5[17:9], scaled_q5);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_estimate <= '0;
      first_noise <= '0;
    end else if (step && !last5) begin
      first_estimate <= estimate_new;
      first_noise <= noise5;
    end
  end

  assign result_valid = valid5 && last5;
  assign result_common = common5;
  assign result_estimate = {estimate_new, first_estimate};
  assign result_noise = {noise5, first_noise};

endmodule
