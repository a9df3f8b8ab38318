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

  // One carrier per step: the even one on a phase-0 step, the odd one on
  // the next, so only the first stage picks by phase

  // Stage 1: reciprocal, h*N and the new noise code
  logic               carrier;
  logic [11:0]        energy1;
  logic [4:0]         exponent1;
  logic [1:0]         fraction1;
  logic [8:0]         reciprocal;
  logic [29:0]        mean_power;
  logic [5:0]         power_code;
  logic [1:0]         count1;
  logic signed [8:0]  h_i1;
  logic signed [8:0]  h_q1;

  assign carrier = phase;
  assign energy1 = sum_energy[carrier];
  assign count1 = sum_count[carrier];
  assign h_i1 = estimate[carrier][8:0];
  assign h_q1 = estimate[carrier][17:9];
  assign mean_power = (count1 == 2'd2) ? (sum_power[carrier] >> 1) : sum_power[carrier];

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

  logic                    valid2;
  logic                    last2;
  logic [COMMON_WIDTH-1:0] common2;
  logic signed [16:0]      sum_re2;
  logic signed [16:0]      sum_im2;
  logic signed [20:0]      scaled_i2;
  logic signed [20:0]      scaled_q2;
  logic [15:0]             weight2;
  logic [3:0]              exponent2;
  logic                    update2;
  logic [17:0]             estimate2;
  logic [5:0]              noise2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      last2 <= 1'b0;
      common2 <= '0;
      sum_re2 <= '0;
      sum_im2 <= '0;
      scaled_i2 <= '0;
      scaled_q2 <= '0;
      weight2 <= '0;
      exponent2 <= '0;
      update2 <= 1'b0;
      estimate2 <= '0;
      noise2 <= '0;
    end else if (step) begin
      valid2 <= pair_valid;
      last2 <= carrier;
      common2 <= pair_common;
      sum_re2 <= sum_re[carrier];
      sum_im2 <= sum_im[carrier];
      scaled_i2 <= h_i1 * $signed({1'b0, energy1});
      scaled_q2 <= h_q1 * $signed({1'b0, energy1});
      weight2 <= gain * reciprocal;
      exponent2 <= exponent1[3:0];
      update2 <= energy1 != 12'd0;
      estimate2 <= estimate[carrier];
      noise2 <= (count1 == 2'd0) ? noise[carrier] : 6'((7'(noise[carrier]) + 7'(power_code)) >> 1);
    end
  end

  // Stage 2: D = sum of y*conj(x) - h*N, which equals the sum of e*conj(x)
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
    end else if (step) begin
      valid3 <= valid2;
      last3 <= last2;
      common3 <= common2;
      delta_i3 <= sum_re2 - scaled_i2;
      delta_q3 <= sum_im2 - scaled_q2;
      weight3 <= weight2;
      exponent3 <= exponent2;
      update3 <= update2;
      estimate3 <= estimate2;
      noise3 <= noise2;
    end
  end

  // Stage 3: D * EST_GAIN * r
  logic                    valid4;
  logic                    last4;
  logic [COMMON_WIDTH-1:0] common4;
  logic signed [37:0]      product_i4;
  logic signed [37:0]      product_q4;
  logic [3:0]              exponent4;
  logic                    update4;
  logic [17:0]             estimate4;
  logic [5:0]              noise4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      last4 <= 1'b0;
      common4 <= '0;
      product_i4 <= '0;
      product_q4 <= '0;
      exponent4 <= '0;
      update4 <= 1'b0;
      estimate4 <= '0;
      noise4 <= '0;
    end else if (step) begin
      valid4 <= valid3;
      last4 <= last3;
      common4 <= common3;
      product_i4 <= delta_i3 * $signed({1'b0, weight3});
      product_q4 <= delta_q3 * $signed({1'b0, weight3});
      exponent4 <= exponent3;
      update4 <= update3;
      estimate4 <= estimate3;
      noise4 <= noise3;
    end
  end

  // Stage 4: round at bit 16 + e2, add and clip
  function automatic logic [8:0] step_axis(
    input logic signed [8:0]  current,
    input logic signed [37:0] product,
    input logic [3:0]         exponent
  );
    logic signed [22:0] scaled;
    logic signed [22:0] change;
    logic signed [23:0] sum;
    scaled = 23'((product >>> 15) >>> exponent);
    change = (scaled + 23'sd1) >>> 1;
    sum = current + change;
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
    estimate_new = estimate4;
    if (update4) begin
      estimate_new[8:0] = step_axis(estimate4[8:0], product_i4, exponent4);
      estimate_new[17:9] = step_axis(estimate4[17:9], product_q4, exponent4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_estimate <= '0;
      first_noise <= '0;
    end else if (step && !last4) begin
      first_estimate <= estimate_new;
      first_noise <= noise4;
    end
  end

  assign result_valid = valid4 && last4;
  assign result_common = common4;
  assign result_estimate = {estimate_new, first_estimate};
  assign result_noise = {noise4, first_noise};

endmodule
