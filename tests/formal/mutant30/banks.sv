// Port B rule of the banks group

// Model both extrinsic macros with the abstract array
config original;
  design tdec;
  cell RM_IHPSG13_2P_512x32_c2_bm_bist use ext_macro;
endconfig

// Swap in the mutant bank 0 as well
config mutant;
  design tdec;
  instance tdec.u_ext0 use sram_ext_mutant;
  cell RM_IHPSG13_2P_512x32_c2_bm_bist use ext_macro;
endconfig

module banks (
  input logic       clk,
  input logic       core_rst_n,
  input logic       sign_request,
  input logic       app_valid,
  input logic [1:0] ext_b_request,
  input logic [1:0] ext_b_write
);

  // Keep port B's core writes out of the cycles of its Q and sign reads, in the original copy.
  // This is the lemma that the requesters task proves, and no other rule is assumed.
`ifndef MUTANT
`ifndef FREE_MEET
  assumed_low u_rule (
    .value (u_xbar.w1_valid && (u_xbar.a1_valid || sign_request))
  );
`endif
`endif

  // Note a Q read that follows a port B write to bank 0
  logic written;
  logic reached;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written <= 1'b0;
    end else if (ext_b_request[0] && ext_b_write[0]) begin
      written <= 1'b1;
    end
  end

  assign reached = written && app_valid;

endmodule

// Attach the rule to the decoder
bind tdec banks u_banks (.*);
