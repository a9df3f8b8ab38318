// Output phase invariants

// The count of sign reads issued equals the count of responses taken plus those in flight, and
// outside the output phase the output unit has nothing left to send.
module output_phase (
  input logic sign_request,
  input logic sign_valid,
  input logic mac_valid,
  input logic mac_last,
  input logic output_start,
  input logic output_done
);

  localparam logic [3:0] OUTPUT_WAIT = 4'd10;

  logic       invariant;
  logic       outside_output;
  logic [9:0] issued;
  logic [9:0] received;
  logic [9:0] in_flight;
  logic       counted;
  logic       quiet;
  logic       last_held;

  assign issued = {1'b0, u_output.read_word, u_output.read_slot};
  assign received = {1'b0, u_output.response_word, u_output.response_slot};
  assign in_flight = 10'(sign_request) + 10'(u_xbar.s_valid[0]) + 10'(u_xbar.s_valid[1])
                   + 10'(u_xbar.s_valid[2]) + 10'(sign_valid);
  assign counted = u_output.reading ? (received + in_flight == issued)
                                    : (received + in_flight == 10'd0 || received + in_flight == 10'd512);
  assign quiet = !u_output.reading && received + in_flight == 10'd0;
  assign last_held = (mac_valid && mac_last) || (u_output.pending_valid && u_output.pending_last) || output_done;
  assign outside_output = u_sequencer.state != OUTPUT_WAIT && !output_start;
  assign invariant = counted
                   && (!outside_output || (quiet && !mac_valid && !u_output.pending_valid && !output_done))
                   && (!last_held || quiet)
                   && (!output_start || (u_sequencer.state == OUTPUT_WAIT && quiet));

endmodule
