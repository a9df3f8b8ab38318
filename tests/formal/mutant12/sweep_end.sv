// Demapper sweep end, original against the mutant's limit

module sweep_end (
  input logic clk,
  input logic core_rst_n
);

  localparam logic [12:0] CODED_BITS = 13'd4096;
  localparam logic [12:0] PAST_END = 13'd4097;
  localparam logic [12:0] MUTANT_LIMIT = 13'd4100;

  // Code of SWEEP_RUN, the second state of the demapper's sweep_state_t
  localparam logic [1:0] SWEEP_RUN = 2'd1;

  logic [12:0] position0;
  logic [12:0] symbol1_position;

  assign position0 = u_demapper.position[0];
  assign symbol1_position = u_demapper.symbol1_position;

  // Flush entry that the mutant's symbol-0 end gives from the same state. The mutant differs
  // from the original in this end alone, whose only reader is the flush entry.
  logic [12:0] mutant_end0;
  logic        mutant_end_reached;
  logic        mutant_flush_enter;

  assign mutant_end0 = (symbol1_position > CODED_BITS) ? MUTANT_LIMIT : symbol1_position;

  always_comb begin
    if (u_demapper.sweep_reestimate) begin
      mutant_end_reached = u_demapper.finish_seen
                           || (position0 >= mutant_end0 && u_demapper.position[1] >= u_demapper.end1);
    end else begin
      mutant_end_reached = u_demapper.finish_seen;
    end
  end

  assign mutant_flush_enter = u_demapper.state == SWEEP_RUN && mutant_end_reached
                              && u_demapper.in_flight == 5'd0 && !u_demapper.accept;

  // The original ends a re-estimation sweep on symbol 0's position before the finish pulse,
  // with symbol 1 starting past the last coded bit
  logic early_end;
  logic same_end;
  logic saturated;

  assign early_end = u_demapper.flush_enter && u_demapper.sweep_reestimate && !u_demapper.finish_seen
                     && symbol1_position == PAST_END
                     && (position0 == CODED_BITS || position0 == PAST_END);

  assign same_end = u_demapper.flush_enter == mutant_flush_enter;

  // Positions saturate at the first bit past the end, so the mutant's limit is never reached
  assign saturated = position0 <= PAST_END && u_demapper.position[1] <= PAST_END
                     && symbol1_position <= PAST_END;

  sweep_checks u_checks (
    .rst_n     (core_rst_n),
    .same_end  (same_end),
    .early_end (early_end),
    .saturated (saturated)
  );

`ifdef SAME_END
  // Steer one block that refutes the claim: a data sweep of 1024-QAM pairs that ends past bit
  // 4,096 with no symbol-1 carrier, then a re-estimation sweep whose carriers pause once
  // symbol 0 is full, with no finish pulse. group.py feeds these nets to the demapper in place
  // of the sequencer's and the ingest's outputs.
  typedef enum logic [2:0] {
    STEER_RESET,
    STEER_DATA_START,
    STEER_DATA,
    STEER_DATA_END,
    STEER_REEST_START,
    STEER_REEST
  } steer_t;

  steer_t steer = STEER_RESET;

  always_ff @(posedge clk) begin
    case (steer)
      STEER_RESET: steer <= STEER_DATA_START;
      STEER_DATA_START: steer <= STEER_DATA;
      STEER_DATA: if (position0 == PAST_END) steer <= STEER_DATA_END;
      STEER_DATA_END: if (u_demapper.done) steer <= STEER_REEST_START;
      STEER_REEST_START: steer <= STEER_REEST;
      default: steer <= steer;
    endcase
  end

  logic            sweep_rst_n;
  logic            sweep_clock_enable;
  logic            sweep_start;
  logic            sweep_reestimate;
  logic            sweep_finish;
  logic            sweep_car_valid;
  logic            sweep_car_symbol;
  logic [1:0][3:0] sweep_car_load;
  logic [1:0]      sweep_car_erase;
  logic            sweep_duo_ready;

  assign sweep_rst_n = steer != STEER_RESET;
  assign sweep_clock_enable = 1'b1;
  assign sweep_start = steer == STEER_DATA_START || steer == STEER_REEST_START;
  assign sweep_reestimate = steer == STEER_REEST_START;
  assign sweep_finish = steer == STEER_DATA && position0 == PAST_END;
  assign sweep_car_valid = steer == STEER_DATA || (steer == STEER_REEST && position0 < CODED_BITS);
  assign sweep_car_symbol = 1'b0;
  assign sweep_car_load = {4'd10, 4'd10};
  assign sweep_car_erase = 2'b00;
  assign sweep_duo_ready = 1'b1;
`endif

endmodule

// Attach the check to the decoder
bind tdec sweep_end u_sweep_end (.*);
