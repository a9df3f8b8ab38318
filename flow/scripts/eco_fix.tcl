# Functional ECO of the demapper's done on a routed database ("kit3" from "kit2", "closing3" from "closing2")
#
# The demapper reported done as soon as its sweep state machine reached SWEEP_DONE, with the carriers
# of an early-ended re-estimation sweep still in its lanes; the sequencer then stopped the clock,
# and the next data sweep's in_flight count went one below zero (Known faults in the verification
# guide). The RTL now reports done only with in_flight at zero:
#
#   assign done = state == SWEEP_DONE && in_flight == 5'd0;
#
# In the routed netlist, done is the top net demap_done, driven by u_demapper/_0636_, an inverter of
# the NAND of state[0] and state[1] (sg13g2_inv_1 on closing2, sg13g2_inv_2 on kit2, whose kit bars
# inv_1), and read by one gate of the sequencer. This ECO moves the inverter's output to a new net
# and drives demap_done from an AND3 of it and the NORs of the five in_flight bits: three new cells,
# placed next to the old driver, with every other cell locked, and only the nets on the new and
# moved pins routed again. The sign-off's rtl and equiv checks judge the result against the fixed RTL.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]

set rc $::env(TDEC_ECO_PARASITICS)
eco::read_timing $::env(TDEC_ECO_BASE) $::env(TDEC_ECO_SDC) \
  [dict create slow $rc/slow_1p08V_125C.spef fast $rc/fast_1p32V_m40C.spef]
est::set_parasitics_src placement

# On the updated kit, keep its barred cells out of anything that the ECO adds (TDEC_KIT_BARRED names
# the list; empty on the base's kit, which bars none)
set barred {}
if {[info exists ::env(TDEC_KIT_BARRED)] && $::env(TDEC_KIT_BARRED) ne ""} {
  set barred [eco::barred_cells $::env(TDEC_KIT_BARRED)]
}
set_dont_use [concat $barred $::env(DONT_USE_CELLS)]

proc fix_report {label} {
  puts "timing $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -through [get_nets demap_done] -digits 3 -format full_clock_expanded
  report_checks -path_delay min -through [get_nets demap_done] -digits 3
}

set block [ord::get_db_block]

# The netlist must be the one that this ECO was written for: one driver and one reader of done,
# the driver an inverter of the state decode, and five in_flight registers
set done [$block findNet demap_done]
if {$done eq "NULL"} {
  utl::error FLW 961 "The net demap_done is missing."
}
set drivers {}
set readers {}
foreach iterm [$done getITerms] {
  if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend readers $iterm }
}
if {[llength $drivers] != 1 || [llength $readers] != 1} {
  utl::error FLW 962 "demap_done has [llength $drivers] drivers and [llength $readers] readers, not one of each."
}
set old [[lindex $drivers 0] getInst]
if {[$old getName] ne "u_demapper/_0636_" || ![string match sg13g2_inv_* [[$old getMaster] getName]]} {
  utl::error FLW 963 "demap_done is driven by [$old getName] ([[$old getMaster] getName]), not by the state decode's inverter."
}
set in_flight {}
foreach bit {0 1 2 3 4} {
  # The database keeps the netlist's escaped brackets in names
  set name "u_demapper/in_flight\\\[$bit\\\]"
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 964 "The net $name is missing."
  }
  set q ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set q $iterm }
  }
  if {$q eq "" || [string first $name [[$q getInst] getName]] != 0} {
    utl::error FLW 965 "$name is not driven by its register."
  }
  lappend in_flight $net
}
fix_report before

eco::snapshot
set connections_before [eco::connections]
remove_fillers
global_route -start_incremental

# The edit
proc new_cell {master name} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 966 "The cell $master is missing."
  }
  return [odb::dbInst_create [ord::get_db_block] $lib_master $name]
}
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
set sweep_done [new_net u_demapper/eco_sweep_done]
set drained_lo [new_net u_demapper/eco_drained_lo]
set drained_hi [new_net u_demapper/eco_drained_hi]
[$old findITerm Y] disconnect
[$old findITerm Y] connect $sweep_done
set nor_lo [new_cell sg13g2_nor3_1 u_demapper/eco_drained_lo_nor]
[$nor_lo findITerm A] connect [lindex $in_flight 0]
[$nor_lo findITerm B] connect [lindex $in_flight 1]
[$nor_lo findITerm C] connect [lindex $in_flight 2]
[$nor_lo findITerm Y] connect $drained_lo
set nor_hi [new_cell sg13g2_nor2_1 u_demapper/eco_drained_hi_nor]
[$nor_hi findITerm A] connect [lindex $in_flight 3]
[$nor_hi findITerm B] connect [lindex $in_flight 4]
[$nor_hi findITerm Y] connect $drained_hi
set gate [new_cell sg13g2_and3_1 u_demapper/eco_done_and]
[$gate findITerm A] connect $sweep_done
[$gate findITerm B] connect $drained_lo
[$gate findITerm C] connect $drained_hi
[$gate findITerm X] connect $done

# Start the new cells at the old driver; the legaliser moves them to the nearest free sites
set at [$old getLocation]
foreach inst [list $nor_lo $nor_hi $gate] {
  $inst setLocation [lindex $at 0] [lindex $at 1]
  $inst setPlacementStatus PLACED
}
global_connect
eco::place_new
foreach inst [list $old $nor_lo $nor_hi $gate] {
  puts "cell [$inst getName] [[$inst getMaster] getName] at [lmap v [$inst getLocation] {ord::dbu_to_microns $v}]"
}
eco::strip_touched
eco::strip_changed $connections_before
fix_report edited
eco::route_and_write
