// Core 1 fields of the crossbar group

module free_fields (
  input logic [1:0] core_out_valid
);

  logic [6:0] other_x0;
  logic [6:0] other_x1;
  logic [6:0] other_x2;
  logic [3:0] other_papp;
  logic       taken;
  logic [6:0] x0;
  logic [6:0] x1;
  logic [6:0] x2;
  logic [3:0] papp;

  // Core 1's fields: in the mutant copy other values in every cycle without core 0's valid
  // result, and in the variant in every cycle
`ifdef MUTANT
`ifdef FREE_FIELDS
  assign taken = 1'b0;
`else
  assign taken = core_out_valid[0];
`endif
`else
  assign taken = 1'b1;
`endif
  assign x0 = taken ? g_core1.u_core1.out_x0 : other_x0;
  assign x1 = taken ? g_core1.u_core1.out_x1 : other_x1;
  assign x2 = taken ? g_core1.u_core1.out_x2 : other_x2;
  assign papp = taken ? g_core1.u_core1.out_papp : other_papp;

endmodule

// Attach the fields to the decoder
bind tdec free_fields u_fields (.*);
