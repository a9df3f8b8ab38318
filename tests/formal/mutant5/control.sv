// Output phase of the control group

// Swap in the mutant sequencer
config mutant;
  design tdec;
  instance tdec.u_sequencer use sequencer_mutant;
endconfig

// Invariants of the output phase, proved together with the outputs. The count of sign reads
// issued equals the count of responses taken plus those in flight, and outside the output
// phase the output unit has nothing left to send.
module output_phase;

  localparam logic [3:0] OUTPUT_WAIT = 4'd10;

  logic       invariant;
  logic       outside_output;
  logic [9:0] issued;
  logic [9:0] received;
  logic [9:0] in_flight;
  logic       counted;
  logic       quiet;
  logic       last_held;

  assign issued = {1'b0, tdec.u_output.read_word, tdec.u_output.read_slot};
  assign received = {1'b0, tdec.u_output.response_word, tdec.u_output.response_slot};
  assign in_flight = 10'(tdec.sign_request) + 10'(tdec.u_xbar.s_valid[0]) + 10'(tdec.u_xbar.s_valid[1])
                   + 10'(tdec.u_xbar.s_valid[2]) + 10'(tdec.sign_valid);
  assign counted = tdec.u_output.reading ? (received + in_flight == issued)
                                         : (received + in_flight == 10'd0 || received + in_flight == 10'd512);
  assign quiet = !tdec.u_output.reading && received + in_flight == 10'd0;
  assign last_held = (tdec.mac_valid && tdec.mac_last) || (tdec.u_output.pending_valid && tdec.u_output.pending_last)
                   || tdec.output_done;
  assign outside_output = tdec.u_sequencer.state != OUTPUT_WAIT && !tdec.output_start;
  assign invariant = counted
                   && (!outside_output || (quiet && !tdec.mac_valid && !tdec.u_output.pending_valid && !tdec.output_done))
                   && (!last_held || quiet)
                   && (!tdec.output_start || (tdec.u_sequencer.state == OUTPUT_WAIT && quiet));

endmodule

// Attach the invariants to the decoder
bind tdec output_phase u_output_phase ();
