# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the routed design and its extracted parasitics
set base $::env(TDEC_ECO_BASE)
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TDEC_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $base/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take the fill out and open the incremental route
remove_fillers
global_route -start_incremental

# Repair slew and capacitance with room for the maximum RC
# The sign-off reads the extraction at 1.12 times its capacitance at the slow corner, so the margins
# cover that on top of the nominal parasitics read here.
repair_design -slew_margin 15 -cap_margin 15 -verbose

# Upsize the buffers of the core reset tree
# In the shift mode the raw rst_n reaches every flop through the synchronizer bypass within the 8 ns
# bound, which a tree of the smallest buffers misses by about 0.5 ns.
set reset_nets {}
foreach inst [$block getInsts] {
  if {[string match "u_core_reset/*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend reset_nets [$iterm getNet]
      }
    }
  }
}
set upsized 0
while {[llength $reset_nets]} {
  set net [lindex $reset_nets 0]
  set reset_nets [lrange $reset_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![string match "sg13g2_buf_*" $master]} {
      continue
    }
    if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$inst getName] sg13g2_buf_4
      incr upsized
    }
    lappend reset_nets [[$inst findITerm X] getNet]
  }
}
utl::info FLW 972 "Upsized $upsized buffers of the core reset tree."

# Split clock buffers that drive more than the fanout limit
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    continue
  }
  set name [$net getName]
  set half [lrange [lsort $loads] [expr {[llength $loads] / 2}] end]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $name -load_pins $half \
    -buffer_name eco_split_[string map {/ _} $name] -net_name eco_split_net_[string map {/ _} $name]
  utl::info FLW 973 "Split clock net $name: [llength $half] of [llength $loads] loads behind a new buffer."
}

# Repair setup and hold
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Move only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Strip the wires of every net on a changed cell
set touched_cells 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "ECO touched $touched_cells cells of [dict size $before] and [dict size $touched_nets] nets."

# Route the touched nets again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Write the database as the fill stage of this variant
set results $::env(RESULTS_DIR)
file mkdir $results
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
