// Bench with every output printed

`timescale 1ns / 1ps

module trace;

  tdec_tb bench ();

  // Print every output at every edge of its clock
  always @(posedge bench.clk) begin
    $display("OUT clk %0d %b %b %h %b %h", bench.cycle, bench.fft_ready, bench.mac_valid, bench.mac_data,
             bench.mac_last, bench.mac_status);
  end

  always @(posedge bench.ring_clk) begin
    $display("OUT ring %b %h", bench.ring_out_start, bench.ring_out);
  end

  // Mark the ends of the demapper's re-estimation sweeps
  always @(posedge bench.clk) begin
    if (bench.dut.u_demapper.clock_enable && bench.dut.u_demapper.sweep_reestimate) begin
      if (bench.dut.u_demapper.finish) begin
        $display("SWEEP %0d finish pulse", bench.cycle);
      end
      if (bench.dut.u_demapper.flush_enter) begin
        $display("SWEEP %0d flush entered %s the finish pulse, symbol-0 position %0d", bench.cycle,
                 bench.dut.u_demapper.finish_seen ? "after" : "before", bench.dut.u_demapper.position[0]);
      end
    end
  end

endmodule
