// Step words of one window for the backward recursion

module siso_input_stack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] shift_down,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] entry [32];
  logic [31:0] read_stage;

  // Shift one way per window, the other way in the next. The word that leaves at one end is
  // the previous window's, last step first, while the new step enters at the other end.
  // Each entry takes its own copy of the direction to keep the fanout per flop low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        entry[i] <= '0;
      end
    end else begin
      entry[0] <= shift_down[0] ? entry[1] : write_data;
      for (int i = 1; i < 31; i++) begin
        entry[i] <= shift_down[i] ? entry[i + 1] : entry[i - 1];
      end
      entry[31] <= shift_down[31] ? write_data : entry[30];
    end
  end

  // Delay the read to line up with the forward metrics from the RAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_data <= '0;
    end else begin
      read_stage <= shift_down[0] ? entry[0] : entry[31];
      read_data <= read_stage;
    end
  end

endmodule
