// Boundary metrics and metric RAM write data

module siso_boundary #(
  parameter bit FIRST = 1'b1,
  parameter bit LAST = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [1:0]  load_source,
  input  logic [63:0] read_data_a,
  input  logic [63:0] read_data_b,
  input  logic [63:0] alpha_in,
  input  logic        alpha_in_valid,
  input  logic [63:0] beta_in,
  input  logic        beta_in_valid,
  input  logic [1:0]  write_source,
  input  logic [63:0] forward_distance,
  input  logic [63:0] backward_distance,
  output logic [63:0] boundary,
  output logic [63:0] write_data
);

  localparam logic [1:0] LOAD_UNIFORM = 2'd0;
  localparam logic [1:0] LOAD_START = 2'd1;
  localparam logic [1:0] LOAD_RAM_A = 2'd2;
  localparam logic [1:0] WRITE_FORWARD = 2'd0;
  localparam logic [1:0] WRITE_BACKWARD = 2'd1;
  localparam logic [1:0] WRITE_BETA = 2'd2;

  // State 0 at distance 0, the others at 255
  localparam logic [63:0] START_DISTANCE = 64'hFFFF_FFFF_FFFF_FF00;

  logic [63:0] boundary_next;
  logic [63:0] alpha_pending;
  logic [63:0] beta_pending;

  // Hold the metrics for the next start of a recursion
  always_comb begin
    case (load_source)
      LOAD_UNIFORM: boundary_next = '0;
      LOAD_START: boundary_next = START_DISTANCE;
      LOAD_RAM_A: boundary_next = read_data_a;
      default: boundary_next = read_data_b;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= '0;
    end else if (load) begin
      boundary <= boundary_next;
    end
  end

  // Keep the other core's metrics until their RAM write slot
  if (FIRST) begin : g_no_alpha
    assign alpha_pending = '0;
  end else begin : g_alpha
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alpha_pending <= '0;
      end else if (alpha_in_valid) begin
        alpha_pending <= alpha_in;
      end
    end
  end

  if (LAST) begin : g_no_beta
    assign beta_pending = '0;
  end else begin : g_beta
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beta_pending <= '0;
      end else if (beta_in_valid) begin
        beta_pending <= beta_in;
      end
    end
  end

  // Select the RAM write data, every source a register
  always_comb begin
    case (write_source)
      WRITE_FORWARD: write_data = forward_distance;
      WRITE_BACKWARD: write_data = backward_distance;
      WRITE_BETA: write_data = beta_pending;
      default: write_data = alpha_pending;
    endcase
  end

endmodule
