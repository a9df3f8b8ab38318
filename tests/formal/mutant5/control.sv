// Output phase of the control group

// Swap in the mutant sequencer
config mutant;
  design tdec;
  instance tdec.u_sequencer use sequencer_mutant;
endconfig

// Attach the output-phase invariants to the decoder, to be proved together with the outputs
bind tdec output_phase u_output_phase (.*);
