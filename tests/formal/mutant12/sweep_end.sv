// Demapper sweep end, original against the mutant's limit

module sweep_end (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_enable,
  input  logic             scan_enable,
  input  logic             start,
  input  logic             reestimate,
  input  logic             finish,
  input  logic             car_valid,
  input  logic             car_symbol,
  input  logic [1:0][17:0] car_y,
  input  logic [1:0][17:0] car_h,
  input  logic [1:0][5:0]  car_noise,
  input  logic [1:0][3:0]  car_load,
  input  logic [1:0]       car_erase,
  input  logic             duo_ready,
  output logic             same_end,
  output logic             early_end,
  output logic             saturated,
  output logic             done,
  output logic [12:0]      position0
);

  localparam logic [12:0] CODED_BITS = 13'd4096;
  localparam logic [12:0] PAST_END = 13'd4097;
  localparam logic [12:0] MUTANT_LIMIT = 13'd4100;

  // Code of SWEEP_RUN, the second state of the demapper's sweep_state_t
  localparam logic [1:0] SWEEP_RUN = 2'd1;

  // Original demapper
  logic             underfill;
  logic             overfill;
  logic [12:0]      symbol1_position;
  logic             car_ready;
  logic             duo_valid;
  logic [8:0]       duo_index;
  logic [1:0][6:0]  duo_la;
  logic [1:0][6:0]  duo_lb;
  logic [1:0][6:0]  duo_lp;
  logic [1:0][6:0]  duo_lq;
  logic [1:0][3:0]  duo_write;

  demapper u_demapper (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (clock_enable),
    .scan_enable      (scan_enable),
    .start            (start),
    .reestimate       (reestimate),
    .finish           (finish),
    .done             (done),
    .underfill        (underfill),
    .overfill         (overfill),
    .symbol1_position (symbol1_position),
    .car_valid        (car_valid),
    .car_ready        (car_ready),
    .car_symbol       (car_symbol),
    .car_y            (car_y),
    .car_h            (car_h),
    .car_noise        (car_noise),
    .car_load         (car_load),
    .car_erase        (car_erase),
    .duo_valid        (duo_valid),
    .duo_ready        (duo_ready),
    .duo_index        (duo_index),
    .duo_la           (duo_la),
    .duo_lb           (duo_lb),
    .duo_lp           (duo_lp),
    .duo_lq           (duo_lq),
    .duo_write        (duo_write)
  );

  assign position0 = u_demapper.position[0];

  // Flush entry that the mutant's symbol-0 end gives from the same state. The mutant differs
  // from the original in this end alone, whose only reader is the flush entry.
  logic [12:0] mutant_end0;
  logic        mutant_end_reached;
  logic        mutant_flush_enter;

  assign mutant_end0 = (symbol1_position > CODED_BITS) ? MUTANT_LIMIT : symbol1_position;

  always_comb begin
    if (u_demapper.sweep_reestimate) begin
      mutant_end_reached = u_demapper.finish_seen
                           || (u_demapper.position[0] >= mutant_end0 && u_demapper.position[1] >= u_demapper.end1);
    end else begin
      mutant_end_reached = u_demapper.finish_seen;
    end
  end

  assign mutant_flush_enter = u_demapper.state == SWEEP_RUN && mutant_end_reached
                              && u_demapper.in_flight == 5'd0 && !u_demapper.accept;

  // The original ends a re-estimation sweep on symbol 0's position before the finish pulse,
  // with symbol 1 starting past the last coded bit
  assign early_end = u_demapper.flush_enter && u_demapper.sweep_reestimate && !u_demapper.finish_seen
                     && symbol1_position == PAST_END
                     && (u_demapper.position[0] == CODED_BITS || u_demapper.position[0] == PAST_END);

  assign same_end = u_demapper.flush_enter == mutant_flush_enter;

  // Positions saturate at the first bit past the end, so the mutant's limit is never reached
  assign saturated = u_demapper.position[0] <= PAST_END && u_demapper.position[1] <= PAST_END
                     && symbol1_position <= PAST_END;

endmodule
