// Mutant 12 sweep-end harness

module harness (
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
  input  logic             duo_ready
);

  localparam logic [12:0] CODED_BITS = 13'd4096;
  localparam logic [12:0] PAST_END = 13'd4097;

  logic        sweep_rst_n;
  logic        sweep_clock_enable;
  logic        sweep_scan_enable;
  logic        sweep_start;
  logic        sweep_reestimate;
  logic        sweep_finish;
  logic        sweep_car_valid;
  logic        sweep_car_symbol;
  logic [1:0][3:0] sweep_car_load;
  logic [1:0]  sweep_car_erase;
  logic        sweep_duo_ready;
  logic        same_end;
  logic        early_end;
  logic        saturated;
  logic        done;
  logic [12:0] position0;

  sweep_end u_sweep_end (
    .clk          (clk),
    .rst_n        (sweep_rst_n),
    .clock_enable (sweep_clock_enable),
    .scan_enable  (sweep_scan_enable),
    .start        (sweep_start),
    .reestimate   (sweep_reestimate),
    .finish       (sweep_finish),
    .car_valid    (sweep_car_valid),
    .car_symbol   (sweep_car_symbol),
    .car_y        (car_y),
    .car_h        (car_h),
    .car_noise    (car_noise),
    .car_load     (sweep_car_load),
    .car_erase    (sweep_car_erase),
    .duo_ready    (sweep_duo_ready),
    .same_end     (same_end),
    .early_end    (early_end),
    .saturated    (saturated),
    .done         (done),
    .position0    (position0)
  );

  // Start in the first cycle of the first reset
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // Helper invariant, proved with the property
  always @* begin
    assert (saturated);
  end

`ifdef SAME_END
  // Claim that the two sweep ends never differ, on one block steered to refute it: a data sweep
  // of 1024-QAM pairs that ends past bit 4,096 with no symbol-1 carrier, then a re-estimation
  // sweep whose carriers pause once symbol 0 is full, with no finish pulse
  typedef enum logic [2:0] {
    STEER_RESET,
    STEER_DATA_START,
    STEER_DATA,
    STEER_DATA_END,
    STEER_REEST_START,
    STEER_REEST
  } steer_t;

  steer_t steer = STEER_RESET;

  always @(posedge clk) begin
    case (steer)
      STEER_RESET: steer <= STEER_DATA_START;
      STEER_DATA_START: steer <= STEER_DATA;
      STEER_DATA: if (position0 == PAST_END) steer <= STEER_DATA_END;
      STEER_DATA_END: if (done) steer <= STEER_REEST_START;
      STEER_REEST_START: steer <= STEER_REEST;
      default: steer <= steer;
    endcase
  end

  assign sweep_rst_n = steer != STEER_RESET;
  assign sweep_clock_enable = 1'b1;
  assign sweep_scan_enable = 1'b0;
  assign sweep_start = steer == STEER_DATA_START || steer == STEER_REEST_START;
  assign sweep_reestimate = steer == STEER_REEST_START;
  assign sweep_finish = steer == STEER_DATA && position0 == PAST_END;
  assign sweep_car_valid = steer == STEER_DATA || (steer == STEER_REEST && position0 < CODED_BITS);
  assign sweep_car_symbol = 1'b0;
  assign sweep_car_load = {4'd10, 4'd10};
  assign sweep_car_erase = 2'b00;
  assign sweep_duo_ready = 1'b1;

  always @* begin
    assert (same_end);
  end
`else
  // Every input free
  assign sweep_rst_n = rst_n;
  assign sweep_clock_enable = clock_enable;
  assign sweep_scan_enable = scan_enable;
  assign sweep_start = start;
  assign sweep_reestimate = reestimate;
  assign sweep_finish = finish;
  assign sweep_car_valid = car_valid;
  assign sweep_car_symbol = car_symbol;
  assign sweep_car_load = car_load;
  assign sweep_car_erase = car_erase;
  assign sweep_duo_ready = duo_ready;

  // The two sweep ends differ only where the original ends early
  always @* begin
    assert (same_end || early_end);
  end
`endif

endmodule
