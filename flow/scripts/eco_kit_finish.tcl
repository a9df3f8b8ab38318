# Second pass of the kit-update ECO (variant "kit2")
#
# The first pass repairs on estimates and its own extraction, then adds hold buffers and reroutes
# 48,000 nets. Its sign-off (signoff-eco-1) read setup -0.070 ns at 4 endpoints of the
# re-estimator's even lane where the pass had read +0.038 ns, hold -0.021 ns at one input port, 6
# driver pins over their capacitance limit and one SRAM data input over its slew limit. This pass
# reads the sign-off's own extraction of that result under the updated kit, with the slow wires 5%
# heavier as in the closing ECO's second pass, keeps the barred cells barred, and repairs what
# misses there. It replaces no cell.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]

# Read the updated kit's extraction, whose rules carry each corner's spread at a unit of 1
eco::read_heavier_timing $::env(TDEC_ECO_PARASITICS) 1 1.05 970
eco::finish_report start

# Keep the barred cells out
set barred {}
foreach line [split [read [open $::env(TDEC_KIT_BARRED)]] \n] {
  if {[string trim $line] ne ""} {
    lappend barred [string trim $line]
  }
}
if {$barred eq {}} {
  utl::error FLW 974 "The barred list $::env(TDEC_KIT_BARRED) is empty."
}
set_dont_use [concat $barred $::env(DONT_USE_CELLS)]

eco::snapshot
set connections_before [eco::connections]
remove_fillers
global_route -start_incremental

# Repair the electrical misses, then buffer what repair_design leaves from 95% of the limit
# The margins are 20% because new wires are estimated with the kit's capacitance, 12% under the
# update's.
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_max_capacitance 0.285 [current_design]
eco::fix_electrical
set_max_capacitance 1.0 [current_design]

# Repair setup by sizing and pin swaps, and give flops that still miss a later clock
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
set skewed [eco::skew_flops 0.05 1.0 3]
puts "skew: [llength $skewed] flops behind three sg13g2_buf_2 on their clock pin: $skewed"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold -hold_margin 0.04 -verbose
eco::finish_report repaired

eco::place_new
eco::strip_touched
eco::strip_changed $connections_before
eco::route_and_write
