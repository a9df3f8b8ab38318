// Both cores' results in step

// Swap in the mutant core 1
config mutant;
  design tdec;
  instance tdec.g_core1.u_core1 use siso_core_mutant;
endconfig

module result_valid (
  input logic [1:0] core_out_valid
);

  logic valid;

  // Show core 0's result-valid, or core 1's in the copy built with CORE1
`ifdef CORE1
  assign valid = core_out_valid[1];
`else
  assign valid = core_out_valid[0];
`endif

endmodule

// Attach the choice to the decoder
bind tdec result_valid u_result (.*);
