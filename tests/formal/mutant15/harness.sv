// Mutant 15 equivalence harness

module harness (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [7:0][10:0] metric
);

  // Original and mutant stages
  logic [63:0] original_distance;
  logic [63:0] mutant_distance;

  siso_normalize u_original (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .metric   (metric),
    .distance (original_distance)
  );

  siso_normalize_mutant u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .metric   (metric),
    .distance (mutant_distance)
  );

  // Both copies leave one arbitrary state in the first step, at the start of the first reset
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // Same outputs from the first reset on
  always @* begin
    assert (original_distance == mutant_distance);
  end

  // Reach a distance taken after a reset
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  always @* begin
    cover (reset_done && rst_n && original_distance != 64'd0);
  end

endmodule
