// Step words of one window for the backward recursion

module siso_input_stack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] entry [32];
  logic [31:0] read_stage;

  // One window deep: each step overwrites the entry that the backward pass reads in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        entry[i] <= '0;
      end
    end else if (write) begin
      entry[write_address] <= write_data;
    end
  end

  // Delay the read to line up with the forward metrics from the RAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_data <= '0;
    end else begin
      read_stage <= entry[read_address];
      read_data <= read_stage;
    end
  end

endmodule
