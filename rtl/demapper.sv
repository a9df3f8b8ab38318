// Demapper

module demapper (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_enable,
  input  logic             scan_enable,

  // Sweep control
  input  logic             start,
  input  logic             reestimate,
  input  logic             finish,
  output logic             done,
  output logic             underfill,
  output logic             overfill,
  output logic [12:0]      symbol1_position,

  // Carrier pairs
  input  logic             car_valid,
  output logic             car_ready,
  input  logic             car_symbol,
  input  logic [1:0][17:0] car_y,
  input  logic [1:0][17:0] car_h,
  input  logic [1:0][5:0]  car_noise,
  input  logic [1:0][3:0]  car_load,
  input  logic [1:0]       car_erase,

  // Duo writes
  output logic             duo_valid,
  input  logic             duo_ready,
  output logic [8:0]       duo_index,
  output logic [1:0][6:0]  duo_la,
  output logic [1:0][6:0]  duo_lb,
  output logic [1:0][6:0]  duo_lp,
  output logic [1:0][6:0]  duo_lq,
  output logic [1:0][3:0]  duo_write
);

  localparam logic [12:0] CODED_BITS = 13'd4096;
  localparam logic [12:0] PAST_END = 13'd4097;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_RUN,
    SWEEP_FLUSH,
    SWEEP_DONE
  } sweep_state_t;

  sweep_state_t state;
  logic         sweep_reestimate;
  logic         finish_seen;
  logic         flush_pulse;
  logic         symbol1_seen;
  logic [12:0]  capacity;
  logic [1:0][12:0] position;
  logic [4:0]   in_flight;

  logic advance;
  logic merged;
  logic flush_busy;
  logic packer_idle;

  // Accept a carrier pair
  logic        accept;
  logic        stream;
  logic [3:0]  count0;
  logic [3:0]  count1;
  logic [12:0] start_position;
  logic [12:0] next_position;

  // Take no carrier in the start cycle, which clears the lanes and the packer
  assign car_ready = advance && (state == SWEEP_RUN || state == SWEEP_DONE) && !start;
  assign accept = car_valid && car_ready;
  assign stream = sweep_reestimate && car_symbol;
  assign count0 = (car_load[0] > 4'd10) ? 4'd10 : car_load[0];
  assign count1 = (car_load[1] > 4'd10) ? 4'd10 : car_load[1];
  assign start_position = position[stream];

  // Saturate past the last coded bit, whose bits are dropped
  always_comb begin
    next_position = start_position + 13'(count0) + 13'(count1);
    if (start_position > CODED_BITS || next_position > CODED_BITS) begin
      next_position = PAST_END;
    end
  end

  // Find the end of the sweep
  logic [12:0] end0;
  logic [12:0] end1;
  logic        end_reached;

  assign end0 = (symbol1_position > CODED_BITS) ? CODED_BITS : symbol1_position;
  assign end1 = (capacity > CODED_BITS) ? CODED_BITS : capacity;

  // Re-estimation ends where both streams reach their data-phase ends
  always_comb begin
    if (sweep_reestimate) begin
      end_reached = finish_seen || (position[0] >= end0 && position[1] >= end1);
    end else begin
      end_reached = finish_seen;
    end
  end

  logic flush_enter;

  assign flush_enter = state == SWEEP_RUN && end_reached && in_flight == 5'd0 && !accept;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP_IDLE;
      sweep_reestimate <= 1'b0;
      finish_seen <= 1'b0;
      flush_pulse <= 1'b0;
    end else if (start) begin
      state <= SWEEP_RUN;
      sweep_reestimate <= reestimate;
      finish_seen <= 1'b0;
      flush_pulse <= 1'b0;
    end else begin
      flush_pulse <= flush_enter;
      if (finish && state != SWEEP_IDLE) begin
        finish_seen <= 1'b1;
      end
      case (state)
        SWEEP_RUN: begin
          if (flush_enter) begin
            state <= SWEEP_FLUSH;
          end
        end
        SWEEP_FLUSH: begin
          if (!flush_pulse && !flush_busy && packer_idle) begin
            state <= SWEEP_DONE;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // Report done only once the carriers taken after an early end of a re-estimation sweep
  // have left the lanes, because the sequencer stops the clock on done
  assign done = state == SWEEP_DONE && in_flight == 5'd0;

  // Advance the stream positions
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (start) begin
      position[0] <= '0;
      position[1] <= reestimate ? symbol1_position : 13'd0;
    end else if (accept) begin
      position[stream] <= next_position;
    end
  end

  // Keep the start of symbol 1 and the capacity from the data phase
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol1_seen <= 1'b0;
      symbol1_position <= '0;
      capacity <= '0;
      underfill <= 1'b0;
      overfill <= 1'b0;
    end else if (start && !reestimate) begin
      symbol1_seen <= 1'b0;
    end else if (!sweep_reestimate) begin
      if (accept && car_symbol && !symbol1_seen) begin
        symbol1_seen <= 1'b1;
        symbol1_position <= start_position;
      end
      if (flush_enter) begin
        capacity <= position[0];
        underfill <= position[0] < CODED_BITS;
        overfill <= position[0] > CODED_BITS;
        if (!symbol1_seen) begin
          symbol1_position <= position[0];
        end
      end
    end
  end

  // Count the carrier pairs between the input and the packer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (start) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 5'(accept) - 5'(merged);
    end
  end

  // Demap both carriers
  localparam int TAG_WIDTH = 22;

  logic                 clear;
  logic                 lane_valid;
  logic [TAG_WIDTH-1:0] tag_in;
  logic [TAG_WIDTH-1:0] tag_out;
  logic [9:0][6:0]      lane_llr0;
  logic [9:0][6:0]      lane_llr1;
  logic                 unused_valid;
  logic                 unused_tag;

  // Clear every stage between the input and the duo port at the start of a sweep.
  // A sweep can start with carriers of the one before it still inside, after a cut
  // block or an early end of re-estimation, and they would upset in_flight.
  assign clear = start;
  assign tag_in = {stream, start_position, count0, count1};

  demap_lane #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_lane0 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .clear     (clear),
    .valid_in  (accept),
    .sample    (car_y[0]),
    .estimate  (car_h[0]),
    .noise     (car_noise[0]),
    .load      (car_load[0]),
    .erase     (car_erase[0]),
    .tag_in    (tag_in),
    .llr       (lane_llr0),
    .valid_out (lane_valid),
    .tag_out   (tag_out)
  );

  demap_lane #(
    .TAG_WIDTH (1)
  ) u_lane1 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .clear     (clear),
    .valid_in  (accept),
    .sample    (car_y[1]),
    .estimate  (car_h[1]),
    .noise     (car_noise[1]),
    .load      (car_load[1]),
    .erase     (car_erase[1]),
    .tag_in    (1'b0),
    .llr       (lane_llr1),
    .valid_out (unused_valid),
    .tag_out   (unused_tag)
  );

  // Pack into duos
  logic [9:0]  context1_duo;

  assign context1_duo = reestimate ? symbol1_position[12:3] : 10'd0;

  demap_packer u_packer (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .context1_duo (context1_duo),
    .flush        (flush_pulse),
    .fill         (!sweep_reestimate),
    .flush_busy   (flush_busy),
    .idle         (packer_idle),
    .advance      (advance),
    .merged       (merged),
    .in_valid     (lane_valid),
    .in_context   (tag_out[21]),
    .in_position  (tag_out[20:8]),
    .in_count0    (tag_out[7:4]),
    .in_count1    (tag_out[3:0]),
    .in_llr0      (lane_llr0),
    .in_llr1      (lane_llr1),
    .duo_valid    (duo_valid),
    .duo_ready    (duo_ready),
    .duo_index    (duo_index),
    .duo_la       (duo_la),
    .duo_lb       (duo_lb),
    .duo_lp       (duo_lp),
    .duo_lq       (duo_lq),
    .duo_write    (duo_write)
  );

endmodule
