# Clock tree follow-up

# Time the port budgets from the built tree from here on
set ::clock_tree_built 1

# Hang the memory clock pins on the tree ahead of their registers
source flow/scripts/memory_clock.tcl

# Keep every clock net within the fanout limit
source flow/scripts/clock_fanout.tcl

# Read the constraints again against the built tree
read_sdc $::env(TDEC_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the memory clocks and the hold buffers on memory inputs
report_memory_clocks
report_memory_hold_buffers
report_worst_slack -max
report_worst_slack -min
report_tns
