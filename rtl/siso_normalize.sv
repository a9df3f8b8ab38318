// Stored form of a metric vector

module siso_normalize (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [7:0][10:0] metric,
  output logic [63:0]      distance
);

  logic [10:0]      larger_01;
  logic [10:0]      larger_23;
  logic [10:0]      larger_45;
  logic [10:0]      larger_67;
  logic [10:0]      larger_low_next;
  logic [10:0]      larger_high_next;
  logic             stage_enable;
  logic [7:0][10:0] metric_stage;
  logic [10:0]      larger_low;
  logic [10:0]      larger_high;
  logic [10:0]      top;
  logic [63:0]      distance_next;

  function automatic logic [10:0] modulo_max(input logic [10:0] first, input logic [10:0] second);
    logic [10:0] difference;
    difference = first - second;
    return difference[10] ? second : first;
  endfunction

  // Reduce to two candidates for the largest entry
  assign larger_01 = modulo_max(metric[0], metric[1]);
  assign larger_23 = modulo_max(metric[2], metric[3]);
  assign larger_45 = modulo_max(metric[4], metric[5]);
  assign larger_67 = modulo_max(metric[6], metric[7]);
  assign larger_low_next = modulo_max(larger_01, larger_23);
  assign larger_high_next = modulo_max(larger_45, larger_67);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable <= 1'b0;
      metric_stage <= '0;
      larger_low <= '0;
      larger_high <= '0;
    end else begin
      stage_enable <= enable;
      metric_stage <= metric;
      larger_low <= larger_low_next;
      larger_high <= larger_high_next;
    end
  end

  // Distances below the largest, clipped at 255, held until the next enabled sample
  assign top = modulo_max(larger_low, larger_high);

  for (genvar s = 0; s < 8; s++) begin : g_distance
    logic [10:0] below;
    assign below = top - metric_stage[s];
    assign distance_next[8*s +: 8] = (below[10:8] != 3'b000) ? 8'hFF : below[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
    end else if (stage_enable) begin
      distance <= distance_next;
    end
  end

endmodule
