# Second pass of the closing ECO on the routed database of the first (variant "closing")
#
# The first pass's repair_design put a smallest buffer (sg13g2_buf_1) on a net of nine carrier
# store byte-mask pins and timed it on an estimated wire; once routed, that buffer took 1.344 ns
# and left setup -0.265 ns at 33 endpoints in the sign-off (signoff-5). This pass reads the
# sign-off's extraction of the first pass's result, with the slow wires 5% heavier as there, bars
# the smallest buffer and inverter from every repair, repairs only what still misses, and routes
# the touched nets again. It moves no memory clock tap.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]

set rc $::env(TDEC_ECO_PARASITICS)
file mkdir $::env(RESULTS_DIR)
set heavier $::env(RESULTS_DIR)/eco_slow_margin.spef
exec sed -e {s/^\*C_UNIT 1.12 PF/*C_UNIT 1.176 PF/} $rc/slow_1p08V_125C.spef > $heavier
if {[catch {exec grep -m1 -c {^\*C_UNIT 1.176 PF} $heavier}]} {
  utl::error FLW 980 "The sign-off's slow SPEF in $rc lacks its 1.12 capacitance unit."
}
eco::read_timing $::env(TDEC_ECO_BASE) $::env(TDEC_ECO_SDC) \
  [dict create slow $heavier fast $rc/fast_1p32V_m40C.spef]

proc finish_report {label} {
  puts "timing $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
finish_report start
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

set_dont_use {sg13g2_buf_1 sg13g2_inv_1}
eco::snapshot
remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.04 -verbose
finish_report repaired
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3

eco::place_new
eco::strip_touched
eco::route_and_write
