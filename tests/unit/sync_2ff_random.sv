// Synchronizer model with random resolution

`timescale 1ns/1ps

// Replaces the synchronizer in one build of the ring test. When the input
// or the release of the reset changed shortly before a clock edge, the
// first stage takes a random value, as a metastable flip-flop may resolve
// either way.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  localparam real APERTURE = 1.5;

  logic first_stage;
  logic second_stage;
  real  last_input_change = -100.0;
  real  last_release = -100.0;

  always @(d) begin
    last_input_change = $realtime;
  end

  always @(posedge rst_n) begin
    last_release = $realtime;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      if (($realtime - last_input_change < APERTURE) || ($realtime - last_release < APERTURE)) begin
        first_stage <= 1'($urandom_range(0, 1));
      end else begin
        first_stage <= d;
      end
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
