// Single-port wrapper checker

`timescale 1ns/1ps

module sram_single_check #(
  parameter string KIND = "carrier",
  parameter int ADDRESS_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  logic clk,
  input  logic run,
  output int   errors,
  output int   reads_checked
);

  logic                     request;
  logic                     write;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [DATA_WIDTH-1:0]    write_data;
  logic [DATA_WIDTH-1:0]    write_mask;
  logic [DATA_WIDTH-1:0]    read_data;

  logic [DATA_WIDTH-1:0]    memory [2**ADDRESS_WIDTH];
  logic [DATA_WIDTH-1:0]    expected;
  logic                     expected_valid;
  logic [DATA_WIDTH-1:0]    stage;
  logic                     stage_valid;
  logic                     issued_request;
  logic                     issued_write;
  logic [ADDRESS_WIDTH-1:0] issued_address;
  logic [DATA_WIDTH-1:0]    issued_data;
  logic [DATA_WIDTH-1:0]    issued_mask;

  // Device under test
  generate
    if (KIND == "carrier") begin : g_carrier
      sram_carrier u_dut (.*);
    end else if (KIND == "llr") begin : g_llr
      sram_llr u_dut (.*);
    end else begin : g_metric
      sram_metric u_dut (.*);
    end
  endgenerate

  function automatic logic [DATA_WIDTH-1:0] random_word();
    logic [63:0] value;
    value = {$urandom, $urandom};
    return value[DATA_WIDTH-1:0];
  endfunction

  // Drive random accesses and check every read two cycles later
  initial begin
    errors = 0;
    reads_checked = 0;
    request = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
    write_mask = '0;
    expected_valid = 1'b0;
    stage_valid = 1'b0;
    issued_request = 1'b0;
    issued_write = 1'b0;
    issued_address = '0;
    issued_data = '0;
    issued_mask = '0;
    wait (run);

    // Fill every word so reads have known data
    for (int word = 0; word < 2**ADDRESS_WIDTH; word++) begin
      @(posedge clk);
      #1;
      memory[word] = random_word();
      request = 1'b1;
      write = 1'b1;
      address = word[ADDRESS_WIDTH-1:0];
      write_data = memory[word];
      write_mask = '1;
    end
    @(posedge clk);
    #1;
    request = 1'b0;
    write = 1'b0;

    // Random reads, masked writes and idle cycles
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge clk);
      #1;

      // The read sampled two edges ago must be on the output now
      if (stage_valid) begin
        expected = stage;
        expected_valid = 1'b1;
      end
      if (expected_valid && (read_data !== expected)) begin
        errors++;
        if (errors < 10) $display("  %s: read_data %h, expected %h at cycle %0d", KIND, read_data, expected, cycle);
      end
      if (stage_valid) reads_checked++;

      // Apply the access that the last edge sampled
      stage_valid = 1'b0;
      if (issued_request && issued_write) begin
        memory[issued_address] = (memory[issued_address] & ~issued_mask) | (issued_data & issued_mask);
      end else if (issued_request) begin
        stage = memory[issued_address];
        stage_valid = 1'b1;
      end

      // Issue the next access
      request = ($urandom_range(0, 3) != 0);
      write = ($urandom_range(0, 2) == 0);
      if ($urandom_range(0, 1) == 0) begin
        address = ADDRESS_WIDTH'($urandom_range(0, 7));
      end else begin
        address = ADDRESS_WIDTH'($urandom);
      end
      write_data = random_word();
      write_mask = random_word() & random_word();
      issued_request = request;
      issued_write = write;
      issued_address = address;
      issued_data = write_data;
      issued_mask = write_mask;
    end
  end

endmodule
