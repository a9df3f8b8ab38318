// Block sequencer

module sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // Configuration and status crossing
  input  logic [2:0] iterations_pass1,
  input  logic [2:0] iterations_pass2,
  input  logic [7:0] erase_threshold_in,
  input  logic [7:0] estimator_gain_in,
  input  logic       config_valid,
  output logic       status_send,
  output logic [7:0] status_byte,
  output logic [7:0] block_count,

  // Configuration of the block
  output logic [7:0] erase_threshold,
  output logic [7:0] estimator_gain,

  // Ingest
  output logic       accept_enable,
  output logic       reopen,
  output logic       reestimate,
  input  logic       block_start,
  input  logic       data_start,
  input  logic       data_end,
  input  logic       framing,

  // Demapper
  output logic       demap_clock_enable,
  output logic       demap_start,
  output logic       demap_finish,
  input  logic       demap_done,
  input  logic       underfill,
  input  logic       overfill,

  // Re-estimator
  output logic       reest_clock_enable,
  output logic       reest_start,
  input  logic       reest_done,
  input  logic [3:0] erased,

  // Cores and crossbar
  output logic       core_clock_enable,
  output logic       half_start,
  output logic       half_interleaved,
  output logic       half_first_iteration,
  output logic       half_last_iteration,
  output logic       half_zero_apriori,
  input  logic       half_done,
  input  logic       duo_idle,

  // Output unit
  output logic       output_start,
  output logic [7:0] output_status,
  input  logic       output_done
);

  typedef enum logic [3:0] {
    RESET_STATUS,
    IDLE,
    ESTIMATE,
    DATA,
    FINISH,
    PASS_START,
    PASS_WAIT,
    REEST_START,
    REEST_WAIT,
    REEST_DRAIN,
    OUTPUT_WAIT
  } state_t;

  state_t     state;
  logic [2:0] iterations [2];
  logic       pass;
  logic [2:0] iteration;
  logic       clamped;
  logic       block_underfill;
  logic       block_overfill;
  logic [1:0] settle;

  logic       last_iteration;
  logic       last_half;

  assign last_iteration = iteration == iterations[pass] - 1'b1;
  assign last_half = half_interleaved && last_iteration;

  // Open the FFT port once the configuration has arrived
  assign accept_enable = config_valid && state != RESET_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET_STATUS;
      iterations[0] <= 3'd1;
      iterations[1] <= 3'd1;
      erase_threshold <= '0;
      estimator_gain <= '0;
      clamped <= 1'b0;
      pass <= 1'b0;
      iteration <= '0;
      block_underfill <= 1'b0;
      block_overfill <= 1'b0;
      settle <= '0;
      status_send <= 1'b0;
      status_byte <= '0;
      block_count <= '0;
      reopen <= 1'b0;
      reestimate <= 1'b0;
      demap_clock_enable <= 1'b0;
      demap_start <= 1'b0;
      demap_finish <= 1'b0;
      reest_clock_enable <= 1'b0;
      reest_start <= 1'b0;
      core_clock_enable <= 1'b0;
      half_start <= 1'b0;
      half_interleaved <= 1'b0;
      half_first_iteration <= 1'b0;
      half_last_iteration <= 1'b0;
      half_zero_apriori <= 1'b0;
      output_start <= 1'b0;
      output_status <= '0;
    end else begin
      status_send <= 1'b0;
      reopen <= 1'b0;
      demap_start <= 1'b0;
      demap_finish <= 1'b0;
      reest_start <= 1'b0;
      half_start <= 1'b0;
      output_start <= 1'b0;
      if (settle != 2'd0) begin
        settle <= settle - 1'b1;
      end

      // Take the configuration at every block start, a restart included
      if (block_start && (state == IDLE || state == ESTIMATE || state == DATA)) begin
        state <= ESTIMATE;
        iterations[0] <= (iterations_pass1 == 3'd0) ? 3'd1 : iterations_pass1;
        iterations[1] <= (iterations_pass2 == 3'd0) ? 3'd1 : iterations_pass2;
        clamped <= iterations_pass1 == 3'd0 || iterations_pass2 == 3'd0;
        erase_threshold <= erase_threshold_in;
        estimator_gain <= estimator_gain_in;
        demap_clock_enable <= 1'b1;
      end else begin
        case (state)
          // Report the cleared status once after reset
          RESET_STATUS: begin
            status_send <= 1'b1;
            status_byte <= '0;
            block_count <= '0;
            state <= IDLE;
          end

          IDLE: begin
          end

          // Start the demapper with the first data beat
          ESTIMATE: begin
            if (data_start) begin
              demap_start <= 1'b1;
              state <= DATA;
            end
          end

          // Fill the fields past the capacity after the last beat
          DATA: begin
            if (data_end) begin
              demap_finish <= 1'b1;
              settle <= 2'd3;
              state <= FINISH;
            end
          end

          // Wait for every duo to land, then start pass 1
          FINISH: begin
            if (settle == 2'd0 && demap_done && duo_idle) begin
              block_underfill <= underfill;
              block_overfill <= overfill;
              demap_clock_enable <= 1'b0;
              core_clock_enable <= 1'b1;
              pass <= 1'b0;
              iteration <= '0;
              state <= PASS_START;
            end
          end

          // Start a half-iteration of both cores
          PASS_START: begin
            half_start <= 1'b1;
            half_interleaved <= 1'b0;
            half_first_iteration <= 1'b1;
            half_last_iteration <= iterations[pass] == 3'd1;
            half_zero_apriori <= 1'b1;
            state <= PASS_WAIT;
          end

          // Chain the half-iterations of the pass
          PASS_WAIT: begin
            if (half_done) begin
              if (!last_half) begin
                half_start <= 1'b1;
                half_zero_apriori <= 1'b0;
                if (half_interleaved) begin
                  half_interleaved <= 1'b0;
                  iteration <= iteration + 1'b1;
                  half_first_iteration <= 1'b0;
                  half_last_iteration <= {1'b0, iteration} + 4'd2 == {1'b0, iterations[pass]};
                end else begin
                  half_interleaved <= 1'b1;
                end
              end else if (!pass) begin
                core_clock_enable <= 1'b0;
                demap_clock_enable <= 1'b1;
                reest_clock_enable <= 1'b1;
                reestimate <= 1'b1;
                state <= REEST_START;
              end else begin
                core_clock_enable <= 1'b0;
                output_start <= 1'b1;
                output_status <= {erased, framing, clamped, block_overfill, block_underfill};
                state <= OUTPUT_WAIT;
              end
            end
          end

          // Re-estimate and demap again between the passes
          REEST_START: begin
            reest_start <= 1'b1;
            demap_start <= 1'b1;
            settle <= 2'd3;
            state <= REEST_WAIT;
          end

          // End the demapper's sweep once the re-estimator has sent its last carrier,
          // in case the stored loadings never bring both streams to their ends
          REEST_WAIT: begin
            if (settle == 2'd0 && reest_done) begin
              demap_finish <= 1'b1;
              state <= REEST_DRAIN;
            end
          end

          REEST_DRAIN: begin
            if (demap_done && duo_idle) begin
              reestimate <= 1'b0;
              reest_clock_enable <= 1'b0;
              demap_clock_enable <= 1'b0;
              core_clock_enable <= 1'b1;
              pass <= 1'b1;
              iteration <= '0;
              state <= PASS_START;
            end
          end

          // Send the status once the MAC has the last word
          OUTPUT_WAIT: begin
            if (output_done) begin
              status_send <= 1'b1;
              status_byte <= output_status;
              block_count <= block_count + 1'b1;
              reopen <= 1'b1;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
