// Formal statements of the wrappers

// The RTL is read with --ignore-assertions, so the wrappers state their rules and checks through
// these modules, which read_verilog reads with -formal
module assumed_low (
  input value
);
  always @* assume (!value);
endmodule

// Check from the second step on. The first step is the reset, in which the flops that the
// property reads show their reset values, and sby leaves a failure in step 0 out of its summary.
module asserted_low (
  input value
);
  always @* if (!$initstate) assert (!value);
endmodule

module reset_first (
  input rst_n
);
  always @* if ($initstate) assume (!rst_n);
endmodule

module reached_high (
  input value
);
  always @* cover (value);
endmodule
