# Second pass of the closing ECO on the routed database of the first (variant "closing")
#
# The first pass's repair_design put a smallest buffer (sg13g2_buf_1) on a net of nine carrier
# store byte-mask pins and left setup -0.265 ns at 33 endpoints in the sign-off (signoff-5). Both
# passes read the sign-off's SPEF, but without an estimate source the timer took wire load models
# (EST-0027) for every net that repair changed, which on this kit give no wire: the repairs were
# judged on optimistic delays. The first run of this pass read +0.109 ns after repair where the
# sign-off then read -0.156 ns (re-estimator odd lane, 54 cells, four fanout-one rebuffer cells of
# an earlier repair in series on it).
#
# This pass reads the sign-off's extraction of the first pass's result, with the slow wires 5%
# heavier as there, sets the placement estimate as the source for changed nets, bars the smallest
# buffer and inverter, takes out chains of fanout-one rebuffer cells on paths within the setup
# margin, buffers what repair_design leaves over its electrical limits, repairs by sizing and pin
# swaps, delays the clock of flops that still miss where their outputs have slack to give, and
# routes again every net whose cells or connections changed. It moves no memory clock tap.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]

# Read the base's sign-off extraction, whose capacitance unit carries the slow corner's 1.12
eco::read_heavier_timing $::env(TDEC_ECO_PARASITICS) 1.12 1.176 980
eco::finish_report start
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

set_dont_use {sg13g2_buf_1 sg13g2_inv_1}
eco::snapshot
set connections_before [eco::connections]
remove_fillers
global_route -start_incremental

set chains [eco::single_load_chains 0.1]
puts "chains: [llength $chains] fanout-one rebuffer cells on setup paths within 0.1 ns: $chains"
eco::remove_single_load $chains
eco::finish_report unbuffered

# repair_timing's buffering strung 29 rebuffer cells with one load each on a side path of the odd
# lane in the second run of this pass, which its estimates read as cheap and the sign-off at 3.6 ns:
# repair here sizes and swaps only, and the flops that still miss borrow time from their outputs.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Buffer the loads that repair_design leaves over a limit, such as SRAM outputs over their 64 fF at slow
eco::fix_electrical
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
eco::finish_report sized
set skewed [eco::skew_flops 0.1 1.0 3]
puts "skew: [llength $skewed] flops behind three sg13g2_buf_2 on their clock pin: $skewed"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold -hold_margin 0.04 -verbose
eco::finish_report repaired
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3

eco::place_new
eco::strip_touched
# Nets whose connections changed on a cell that kept its master and place: removed buffers and
# swapped pins
eco::strip_changed $connections_before
eco::route_and_write
