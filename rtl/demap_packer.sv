// Demapper duo packer

module demap_packer (
  input  logic             clk,
  input  logic             rst_n,

  // Sweep control
  input  logic             clear,
  input  logic [9:0]       context1_duo,
  input  logic             flush,
  input  logic             fill,
  output logic             flush_busy,
  output logic             idle,

  // Carrier pairs from the lanes
  output logic             advance,
  output logic             merged,
  input  logic             in_valid,
  input  logic             in_context,
  input  logic [12:0]      in_position,
  input  logic [3:0]       in_count0,
  input  logic [3:0]       in_count1,
  input  logic [9:0][6:0]  in_llr0,
  input  logic [9:0][6:0]  in_llr1,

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

  localparam logic [9:0] DUOS = 10'd512;
  localparam logic [2:0] LINE_DEPTH = 3'd4;

  // Place both lanes at the offset inside the duo
  logic              pk2_valid;
  logic              pk2_context;
  logic [9:0]        pk2_duo;
  logic [1:0]        pk2_complete;
  logic [1:0]        pk2_emit_count;
  logic [31:0][6:0]  pk2_slot;
  logic [31:0]       pk2_filled;
  logic [2:0]        offset;
  logic [4:0]        count;
  logic [4:0]        second_offset;
  logic [31:0][6:0]  placed;
  logic [31:0]       placed_filled;
  logic [5:0]        reach;
  logic [9:0]        in_duo;
  logic [9:0]        in_room;
  logic [1:0]        in_complete;
  logic [1:0]        in_emit_count;

  assign offset = in_position[2:0];
  assign count = 5'(in_count0) + 5'(in_count1);
  assign second_offset = 5'(offset) + 5'(in_count0);
  assign placed = ({154'd0, in_llr0} << (7 * offset)) | ({154'd0, in_llr1} << (7 * second_offset));
  assign placed_filled = ((32'd1 << count) - 32'd1) << offset;
  assign reach = 6'(offset) + 6'(count);
  assign in_duo = in_position[12:3];
  assign in_complete = reach[4:3];

  // Count the complete duos that the pair hands to the line, none past the last duo
  assign in_room = DUOS - in_duo;

  always_comb begin
    if (in_duo >= DUOS) begin
      in_emit_count = 2'd0;
    end else if (in_room < 10'(in_complete)) begin
      in_emit_count = in_room[1:0];
    end else begin
      in_emit_count = in_complete;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk2_valid <= 1'b0;
      pk2_context <= 1'b0;
      pk2_duo <= '0;
      pk2_complete <= '0;
      pk2_emit_count <= '0;
      pk2_slot <= '0;
      pk2_filled <= '0;
    end else if (clear) begin
      pk2_valid <= 1'b0;
    end else if (advance) begin
      pk2_valid <= in_valid;
      pk2_context <= in_context;
      pk2_duo <= in_duo;
      pk2_complete <= in_complete;
      pk2_emit_count <= in_emit_count;
      pk2_slot <= placed;
      pk2_filled <= placed_filled;
    end
  end

  // Hold the partial duo of each stream
  logic [1:0][7:0][6:0] partial_slot;
  logic [1:0][7:0]      partial_filled;
  logic [1:0][9:0]      partial_duo;

  // Queue the complete duos waiting to leave
  logic [3:0][7:0][6:0] line_slot;
  logic [3:0][7:0]      line_filled;
  logic [3:0][8:0]      line_duo;
  logic [2:0]           line_count;
  logic [2:0]           line_count_next;

  logic emit;
  logic line_room;

  // Merge a pair only where the line has room for its duos without counting the duo that
  // leaves in the same cycle, so that no enable depends on duo_ready
  assign emit = (line_count != 3'd0) && (!duo_valid || duo_ready);
  assign line_room = line_count + 3'(pk2_emit_count) <= LINE_DEPTH;
  assign merged = pk2_valid && line_room;

  // Merge with the stream's partial duo
  logic [3:0][7:0][6:0] group_slot;
  logic [3:0][7:0]      group_filled;

  always_comb begin
    group_slot = pk2_slot;
    group_filled = pk2_filled;
    for (int s = 0; s < 8; s++) begin
      if (!pk2_filled[s]) begin
        group_slot[0][s] = partial_slot[pk2_context][s];
      end
    end
    group_filled[0] = pk2_filled[7:0] | partial_filled[pk2_context];
  end

  // Flush the partial duos, or fill with zeros to the last duo
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_FIRST,
    FLUSH_SECOND,
    FLUSH_FILL
  } flush_state_t;

  flush_state_t flush_state;
  logic [9:0]   fill_duo;
  logic         fill_first;
  logic         flush_load;
  logic [7:0][6:0] flush_slot;
  logic [7:0]   flush_filled;
  logic [9:0]   flush_duo;
  logic         flush_has_data;

  assign flush_busy = flush_state != FLUSH_IDLE;

  always_comb begin
    flush_slot = '0;
    flush_filled = '0;
    flush_duo = fill_duo;
    flush_has_data = 1'b0;
    case (flush_state)
      FLUSH_FIRST: begin
        flush_slot = partial_slot[0];
        flush_filled = partial_filled[0];
        flush_duo = partial_duo[0];
        flush_has_data = (partial_filled[0] != 8'd0) && (partial_duo[0] < DUOS);
      end
      FLUSH_SECOND: begin
        flush_slot = partial_slot[1];
        flush_filled = partial_filled[1];
        flush_duo = partial_duo[1];
        flush_has_data = (partial_filled[1] != 8'd0) && (partial_duo[1] < DUOS);
      end
      FLUSH_FILL: begin
        for (int s = 0; s < 8; s++) begin
          if (fill_first && partial_filled[0][s]) begin
            flush_slot[s] = partial_slot[0][s];
          end
        end
        flush_filled = 8'hff;
        flush_has_data = fill_duo < DUOS;
      end
      default: begin
        flush_has_data = 1'b0;
      end
    endcase
  end

  assign flush_load = flush_busy && flush_has_data && line_count < LINE_DEPTH && !pk2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      fill_duo <= '0;
      fill_first <= 1'b0;
    end else if (clear) begin
      flush_state <= FLUSH_IDLE;
      fill_first <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush && fill) begin
            flush_state <= FLUSH_FILL;
            fill_duo <= partial_duo[0];
            fill_first <= 1'b1;
          end else if (flush) begin
            flush_state <= FLUSH_FIRST;
          end
        end
        FLUSH_FIRST: begin
          if (!flush_has_data || flush_load) begin
            flush_state <= FLUSH_SECOND;
          end
        end
        FLUSH_SECOND: begin
          if (!flush_has_data || flush_load) begin
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          if (!flush_has_data) begin
            flush_state <= FLUSH_IDLE;
          end else if (flush_load) begin
            fill_duo <= fill_duo + 10'd1;
            fill_first <= 1'b0;
          end
        end
      endcase
    end
  end

  // Keep what the line leaves of each stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_slot <= '0;
      partial_filled <= '0;
      partial_duo <= '0;
    end else if (clear) begin
      partial_slot <= '0;
      partial_filled <= '0;
      partial_duo[0] <= '0;
      partial_duo[1] <= context1_duo;
    end else if (merged) begin
      partial_slot[pk2_context] <= group_slot[pk2_complete];
      partial_filled[pk2_context] <= group_filled[pk2_complete];
      partial_duo[pk2_context] <= pk2_duo + 10'(pk2_complete);
    end else if (flush_load && flush_state == FLUSH_FIRST) begin
      partial_filled[0] <= '0;
    end else if (flush_load && flush_state == FLUSH_SECOND) begin
      partial_filled[1] <= '0;
    end else if (flush_load && fill_first) begin
      partial_filled[0] <= '0;
    end
  end

  // Shift the line and append the merged or flushed duos behind what stays
  logic [2:0]      line_base;
  logic [3:0][2:0] line_index;
  logic [3:0]      line_take_group;
  logic [3:0]      line_take_flush;

  assign line_base = line_count - 3'(emit);

  always_comb begin
    line_count_next = line_count - 3'(emit) + (merged ? 3'(pk2_emit_count) : 3'd0) + 3'(flush_load);
    if (clear) begin
      line_count_next = 3'd0;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      line_index[entry] = 3'(entry) - line_base;
      line_take_group[entry] = merged && 3'(entry) >= line_base && line_index[entry] < 3'(pk2_emit_count);
      line_take_flush[entry] = flush_load && 3'(entry) == line_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_slot <= '0;
      line_filled <= '0;
      line_duo <= '0;
      line_count <= '0;
    end else begin
      line_count <= line_count_next;
      for (int entry = 0; entry < 4; entry++) begin
        if (line_take_group[entry]) begin
          line_slot[entry] <= group_slot[line_index[entry][1:0]];
          line_filled[entry] <= group_filled[line_index[entry][1:0]];
          line_duo[entry] <= 9'(pk2_duo + 10'(line_index[entry]));
        end else if (line_take_flush[entry]) begin
          line_slot[entry] <= flush_slot;
          line_filled[entry] <= flush_filled;
          line_duo[entry] <= flush_duo[8:0];
        end else if (emit && entry < 3) begin
          line_slot[entry] <= line_slot[entry + 1];
          line_filled[entry] <= line_filled[entry + 1];
          line_duo[entry] <= line_duo[entry + 1];
        end
      end
    end
  end

  // Decide one cycle ahead whether the lanes and the pair stage move, from the line
  // count and pair that the next cycle will hold
  logic       pk2_valid_next;
  logic [1:0] pk2_emit_next;

  assign pk2_valid_next = !clear && (advance ? in_valid : pk2_valid);
  assign pk2_emit_next = advance ? in_emit_count : pk2_emit_count;

  logic stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= pk2_valid_next && line_count_next + 3'(pk2_emit_next) > LINE_DEPTH;
    end
  end

  assign advance = !stall;

  // Check that a waiting pair is never overwritten
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (advance == (!pk2_valid || line_room))
        else $error("demap_packer: advance differs from the line room");
    end
  end

  // Hand over one duo per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duo_valid <= 1'b0;
      duo_index <= '0;
      duo_la <= '0;
      duo_lb <= '0;
      duo_lp <= '0;
      duo_lq <= '0;
      duo_write <= '0;
    end else if (clear) begin
      duo_valid <= 1'b0;
    end else if (emit) begin
      duo_valid <= 1'b1;
      duo_index <= line_duo[0];
      for (int pair = 0; pair < 2; pair++) begin
        duo_la[pair] <= line_slot[0][4 * pair];
        duo_lb[pair] <= line_slot[0][4 * pair + 1];
        duo_lp[pair] <= line_slot[0][4 * pair + 2];
        duo_lq[pair] <= line_slot[0][4 * pair + 3];
        duo_write[pair] <= line_filled[0][4 * pair +: 4];
      end
    end else if (duo_ready) begin
      duo_valid <= 1'b0;
    end
  end

  assign idle = !pk2_valid && line_count == 2'd0 && !duo_valid;

endmodule
