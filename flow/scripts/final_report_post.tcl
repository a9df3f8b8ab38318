# Final report at the sign-off's corners

# Read the extraction again at each corner with the sign-off's capacitance scale
# The sign-off reads the nominal extraction with 1.12 times the capacitance at the slow corner and
# 0.88 times at the fast one; the stock report reads it once, unscaled, for both.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/6_final.spef > $spef
  read_spef -corner $corner $spef
}

# Report slack and electrical misses
puts "Final timing with the sign-off's capacitance scale"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
