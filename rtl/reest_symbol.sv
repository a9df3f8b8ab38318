// Re-estimator carrier-symbol pipeline

module reest_symbol #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  step,
  input  logic [7:0]            threshold,

  // Carrier-symbol, slot 0 is its first bit
  input  logic [9:0]            hard,
  input  logic [9:0]            faint,
  input  logic [9:0]            absent,
  input  logic [3:0]            load,
  input  logic [17:0]           sample,
  input  logic [17:0]           estimate,
  input  logic [5:0]            noise,
  input  logic [TAG_WIDTH-1:0]  tag_in,

  // Terms of the update, four stages later
  output logic                  used,
  output logic                  erase,
  output logic [28:0]           power,
  output logic signed [18:0]    product_re,
  output logic signed [18:0]    product_im,
  output logic [10:0]           energy,
  output logic [17:0]           sample_out,
  output logic [17:0]           estimate_out,
  output logic [5:0]            noise_out,
  output logic [TAG_WIDTH-1:0]  tag_out
);

  // Decide the point
  logic [2:0]        bits_i;
  logic [2:0]        bits_q;
  logic [2:0]        scale;
  logic [9:0]        mask;
  logic [9:0]        hard_q;
  logic signed [5:0] level_i;
  logic signed [5:0] level_q;

  assign bits_i = 3'((load + 4'd1) >> 1);
  assign bits_q = 3'(load >> 1);
  assign scale = (bits_i == 3'd0) ? 3'd0 : bits_i - 3'd1;
  assign mask = 10'((11'd1 << load) - 11'd1);
  assign hard_q = hard >> bits_i;

  reest_decision u_decision_i (
    .bits  (hard[4:0]),
    .count (bits_i),
    .level (level_i)
  );

  reest_decision u_decision_q (
    .bits  (hard_q[4:0]),
    .count (bits_q),
    .level (level_q)
  );

  logic signed [5:0]    x_i;
  logic signed [5:0]    x_q;
  logic                 x_unreliable;
  logic                 x_loaded;
  logic signed [8:0]    x_y_i;
  logic signed [8:0]    x_y_q;
  logic signed [8:0]    x_h_i;
  logic signed [8:0]    x_h_q;
  logic [5:0]           x_noise;
  logic [2:0]           x_scale;
  logic [TAG_WIDTH-1:0] x_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i <= '0;
      x_q <= '0;
      x_unreliable <= 1'b0;
      x_loaded <= 1'b0;
      x_y_i <= '0;
      x_y_q <= '0;
      x_h_i <= '0;
      x_h_q <= '0;
      x_noise <= '0;
      x_scale <= '0;
      x_tag <= '0;
    end else if (step) begin
      x_i <= level_i;
      x_q <= level_q;
      x_unreliable <= ((faint | absent) & mask) != 10'd0;
      x_loaded <= load != 4'd0;
      x_y_i <= sample[8:0];
      x_y_q <= sample[17:9];
      x_h_i <= estimate[8:0];
      x_h_q <= estimate[17:9];
      x_noise <= noise;
      x_scale <= scale;
      x_tag <= tag_in;
    end
  end

  // Multiply estimate and sample by the decision, and bring the sample to the
  // estimate's units of 2^-F
  logic signed [14:0]   m1_hi_xi;
  logic signed [14:0]   m1_hq_xq;
  logic signed [14:0]   m1_hi_xq;
  logic signed [14:0]   m1_hq_xi;
  logic signed [14:0]   m1_yi_xi;
  logic signed [14:0]   m1_yq_xq;
  logic signed [14:0]   m1_yq_xi;
  logic signed [14:0]   m1_yi_xq;
  logic [9:0]           m1_xi_xi;
  logic [9:0]           m1_xq_xq;
  logic                 m1_unreliable;
  logic                 m1_loaded;
  logic signed [8:0]    m1_y_i;
  logic signed [8:0]    m1_y_q;
  logic signed [12:0]   m1_scaled_y_i;
  logic signed [12:0]   m1_scaled_y_q;
  logic signed [8:0]    m1_h_i;
  logic signed [8:0]    m1_h_q;
  logic [5:0]           m1_noise;
  logic [2:0]           m1_scale;
  logic [TAG_WIDTH-1:0] m1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_hi_xi <= '0;
      m1_hq_xq <= '0;
      m1_hi_xq <= '0;
      m1_hq_xi <= '0;
      m1_yi_xi <= '0;
      m1_yq_xq <= '0;
      m1_yq_xi <= '0;
      m1_yi_xq <= '0;
      m1_xi_xi <= '0;
      m1_xq_xq <= '0;
      m1_unreliable <= 1'b0;
      m1_loaded <= 1'b0;
      m1_y_i <= '0;
      m1_y_q <= '0;
      m1_scaled_y_i <= '0;
      m1_scaled_y_q <= '0;
      m1_h_i <= '0;
      m1_h_q <= '0;
      m1_noise <= '0;
      m1_scale <= '0;
      m1_tag <= '0;
    end else if (step) begin
      m1_hi_xi <= x_h_i * x_i;
      m1_hq_xq <= x_h_q * x_q;
      m1_hi_xq <= x_h_i * x_q;
      m1_hq_xi <= x_h_q * x_i;
      m1_yi_xi <= x_y_i * x_i;
      m1_yq_xq <= x_y_q * x_q;
      m1_yq_xi <= x_y_q * x_i;
      m1_yi_xq <= x_y_i * x_q;
      m1_xi_xi <= x_i * x_i;
      m1_xq_xq <= x_q * x_q;
      m1_unreliable <= x_unreliable;
      m1_loaded <= x_loaded;
      m1_y_i <= x_y_i;
      m1_y_q <= x_y_q;
      m1_scaled_y_i <= 13'(x_y_i) <<< x_scale;
      m1_scaled_y_q <= 13'(x_y_q) <<< x_scale;
      m1_h_i <= x_h_i;
      m1_h_q <= x_h_q;
      m1_noise <= x_noise;
      m1_scale <= x_scale;
      m1_tag <= x_tag;
    end
  end

  // Form the residual 2^F*y - h*x, the correlation 2^F*y*conj(x) and the
  // decision energy. Each residual axis is at most 19,968 at F = 4.
  logic signed [16:0]   residual_i;
  logic signed [16:0]   residual_q;
  logic signed [15:0]   correlation_re;
  logic signed [15:0]   correlation_im;
  logic [14:0]          m2_magnitude_i;
  logic [14:0]          m2_magnitude_q;
  logic signed [18:0]   m2_product_re;
  logic signed [18:0]   m2_product_im;
  logic [10:0]          m2_energy;
  logic                 m2_unreliable;
  logic                 m2_loaded;
  logic [17:0]          m2_sample;
  logic [17:0]          m2_estimate;
  logic [5:0]           m2_noise;
  logic [2:0]           m2_scale;
  logic [TAG_WIDTH-1:0] m2_tag;

  assign residual_i = m1_scaled_y_i - m1_hi_xi + m1_hq_xq;
  assign residual_q = m1_scaled_y_q - m1_hi_xq - m1_hq_xi;
  assign correlation_re = m1_yi_xi + m1_yq_xq;
  assign correlation_im = m1_yq_xi - m1_yi_xq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_magnitude_i <= '0;
      m2_magnitude_q <= '0;
      m2_product_re <= '0;
      m2_product_im <= '0;
      m2_energy <= '0;
      m2_unreliable <= 1'b0;
      m2_loaded <= 1'b0;
      m2_sample <= '0;
      m2_estimate <= '0;
      m2_noise <= '0;
      m2_scale <= '0;
      m2_tag <= '0;
    end else if (step) begin
      m2_magnitude_i <= 15'(residual_i[16] ? -residual_i : residual_i);
      m2_magnitude_q <= 15'(residual_q[16] ? -residual_q : residual_q);
      m2_product_re <= 19'(correlation_re) <<< m1_scale;
      m2_product_im <= 19'(correlation_im) <<< m1_scale;
      m2_energy <= m1_xi_xi + m1_xq_xq;
      m2_unreliable <= m1_unreliable;
      m2_loaded <= m1_loaded;
      m2_sample <= {m1_y_q, m1_y_i};
      m2_estimate <= {m1_h_q, m1_h_i};
      m2_noise <= m1_noise;
      m2_scale <= m1_scale;
      m2_tag <= m1_tag;
    end
  end

  // Square the residual
  logic [28:0]          m3_square_i;
  logic [28:0]          m3_square_q;
  logic signed [18:0]   m3_product_re;
  logic signed [18:0]   m3_product_im;
  logic [10:0]          m3_energy;
  logic                 m3_unreliable;
  logic                 m3_loaded;
  logic [17:0]          m3_sample;
  logic [17:0]          m3_estimate;
  logic [5:0]           m3_noise;
  logic [23:0]          m3_least_power;
  logic                 m3_always;
  logic                 m3_never;
  logic [TAG_WIDTH-1:0] m3_tag;

  // Square from the upper triangle of the partial products. A residual axis
  // stays within 19,968, so its square fits 29 bits.
  function automatic logic [28:0] square(input logic [14:0] value);
    logic [29:0] total;
    total = '0;
    for (int i = 0; i < 15; i++) begin
      total = total + ((((30'(value) >> (i + 1)) << (2 * i + 2)) | (30'd1 << (2 * i))) & {30{value[i]}});
    end
    square = 29'(total);
  endfunction

  // Turn the erasure limit into the least power that reaches it. For a limit of
  // 1 to 63, codeF(p) >= limit holds exactly when 4*floor(log2 p) + f reaches
  // bound = limit + 8F, and so when p reaches the least power of that code, which
  // keeps the logarithm off the erasure path.
  function automatic logic [23:0] least_power(input logic [6:0] code);
    if (code <= 7'd4) begin
      least_power = 24'd2;
    end else if (code <= 7'd6) begin
      least_power = 24'd3;
    end else if (code <= 7'd8) begin
      least_power = 24'd4;
    end else begin
      least_power = 24'({1'b1, code[1:0]}) << (code[6:2] - 5'd2);
    end
  endfunction

  logic [8:0] limit;
  logic [8:0] bound;

  assign limit = 9'(m2_noise) + 9'(threshold);
  assign bound = limit + 9'({m2_scale, 3'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m3_square_i <= '0;
      m3_square_q <= '0;
      m3_product_re <= '0;
      m3_product_im <= '0;
      m3_energy <= '0;
      m3_unreliable <= 1'b0;
      m3_loaded <= 1'b0;
      m3_sample <= '0;
      m3_estimate <= '0;
      m3_noise <= '0;
      m3_least_power <= '0;
      m3_always <= 1'b0;
      m3_never <= 1'b0;
      m3_tag <= '0;
    end else if (step) begin
      m3_square_i <= square(m2_magnitude_i);
      m3_square_q <= square(m2_magnitude_q);
      m3_product_re <= m2_product_re;
      m3_product_im <= m2_product_im;
      m3_energy <= m2_energy;
      m3_unreliable <= m2_unreliable;
      m3_loaded <= m2_loaded;
      m3_sample <= m2_sample;
      m3_estimate <= m2_estimate;
      m3_noise <= m2_noise;
      m3_least_power <= least_power(bound[6:0]);
      m3_always <= limit == 9'd0;
      m3_never <= limit > 9'd63;
      m3_tag <= m2_tag;
    end
  end

  // Test the residual power against the erasure limit
  logic [28:0] residual_power;
  logic [29:0] excess;
  logic        erased;

  assign residual_power = m3_square_i + m3_square_q;
  assign excess = 30'(m3_square_i) + 30'(m3_square_q) - 30'(m3_least_power);
  assign erased = m3_loaded && !m3_never && (m3_always || !excess[29]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 1'b0;
      erase <= 1'b0;
      power <= '0;
      product_re <= '0;
      product_im <= '0;
      energy <= '0;
      sample_out <= '0;
      estimate_out <= '0;
      noise_out <= '0;
      tag_out <= '0;
    end else if (step) begin
      used <= m3_loaded && !m3_unreliable && !erased;
      erase <= erased;
      power <= residual_power;
      product_re <= m3_product_re;
      product_im <= m3_product_im;
      energy <= m3_energy;
      sample_out <= m3_sample;
      estimate_out <= m3_estimate;
      noise_out <= m3_noise;
      tag_out <= m3_tag;
    end
  end

endmodule
