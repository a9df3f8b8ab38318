// Ring node

module ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  input  logic [7:0] ring_in,
  input  logic       ring_in_start,
  output logic [7:0] ring_out,
  output logic       ring_out_start,

  output logic [2:0] iterations_pass1,
  output logic [2:0] iterations_pass2,
  output logic [7:0] erase_threshold,
  output logic [7:0] estimator_gain,
  output logic       config_written,

  input  logic       core_ready,
  input  logic [7:0] status_byte,
  input  logic [7:0] block_count
);

  localparam logic [6:0] ADDRESS_ID        = 7'h00;
  localparam logic [6:0] ADDRESS_ITERS     = 7'h01;
  localparam logic [6:0] ADDRESS_ERASE_THR = 7'h02;
  localparam logic [6:0] ADDRESS_EST_GAIN  = 7'h03;
  localparam logic [6:0] ADDRESS_STATUS    = 7'h04;
  localparam logic [6:0] ADDRESS_BLOCKS    = 7'h05;

  localparam logic [7:0] BLOCK_ID       = 8'h71;
  localparam logic [7:0] RESPONSE_DONE  = 8'h01;
  localparam logic [7:0] RESPONSE_ERROR = 8'h02;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_COMMAND,
    FRAME_DATA,
    FRAME_RESPONSE
  } frame_state_t;

  frame_state_t frame_state;
  logic         frame_taken;
  logic         frame_write;
  logic [6:0]   frame_address;
  logic         frame_answered;
  logic         frame_error;
  logic [7:0]   frame_data;

  logic         address_known;
  logic         address_core;
  logic         address_read_only;
  logic         answer;
  logic         access_error;
  logic         register_write;
  logic [7:0]   read_value;
  logic [7:0]   next_out;

  // Decode the address of the frame in progress
  assign address_known = frame_address <= ADDRESS_BLOCKS;
  assign address_core = (frame_address == ADDRESS_STATUS) || (frame_address == ADDRESS_BLOCKS);
  assign address_read_only = (frame_address == ADDRESS_ID) || address_core;

  // Answer a taken frame unless the core is away
  assign answer = frame_taken && !(address_core && !core_ready);
  assign access_error = !address_known || (frame_write && address_read_only);

  // Write only as the response byte passes, so that a frame cut by a new start has no effect
  assign register_write = (frame_state == FRAME_RESPONSE) && !ring_in_start && frame_answered && frame_write
                          && !frame_error;
  assign config_written = register_write;

  // Select the register value for a read
  always_comb begin
    case (frame_address)
      ADDRESS_ID:        read_value = BLOCK_ID;
      ADDRESS_ITERS:     read_value = {1'b0, iterations_pass2, 1'b0, iterations_pass1};
      ADDRESS_ERASE_THR: read_value = erase_threshold;
      ADDRESS_EST_GAIN:  read_value = estimator_gain;
      ADDRESS_STATUS:    read_value = status_byte;
      ADDRESS_BLOCKS:    read_value = block_count;
      default:           read_value = ring_in;
    endcase
  end

  // Choose the outgoing byte
  always_comb begin
    next_out = ring_in;
    if (ring_in_start) begin
      next_out = ring_in - 8'd1;
    end else if ((frame_state == FRAME_DATA) && answer && !frame_write) begin
      next_out = read_value;
    end else if ((frame_state == FRAME_RESPONSE) && frame_answered) begin
      next_out = frame_error ? RESPONSE_ERROR : RESPONSE_DONE;
    end
  end

  // Pass every byte on one ring clock later
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 8'h00;
      ring_out_start <= 1'b0;
    end else begin
      ring_out <= next_out;
      ring_out_start <= ring_in_start;
    end
  end

  // Track the four bytes of a frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_state <= FRAME_IDLE;
      frame_taken <= 1'b0;
      frame_write <= 1'b0;
      frame_address <= 7'h00;
      frame_answered <= 1'b0;
      frame_error <= 1'b0;
      frame_data <= 8'h00;
    end else if (ring_in_start) begin
      frame_state <= FRAME_COMMAND;
      frame_taken <= ring_in == 8'h00;
    end else begin
      case (frame_state)
        FRAME_COMMAND: begin
          frame_state <= FRAME_DATA;
          frame_write <= ring_in[7];
          frame_address <= ring_in[6:0];
        end
        FRAME_DATA: begin
          frame_state <= FRAME_RESPONSE;
          frame_answered <= answer;
          frame_error <= access_error;
          frame_data <= ring_in;
        end
        default: begin
          frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // Write the configuration registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      iterations_pass1 <= 3'd3;
      iterations_pass2 <= 3'd3;
      erase_threshold <= 8'h0C;
      estimator_gain <= 8'h80;
    end else if (register_write) begin
      case (frame_address)
        ADDRESS_ITERS: begin
          iterations_pass1 <= frame_data[2:0];
          iterations_pass2 <= frame_data[6:4];
        end
        ADDRESS_ERASE_THR: begin
          erase_threshold <= frame_data;
        end
        default: begin
          estimator_gain <= frame_data;
        end
      endcase
    end
  end

endmodule
