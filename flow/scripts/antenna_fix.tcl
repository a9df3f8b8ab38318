# Diodes at the gates that the strict antenna check found over a limit (an ECO on a routed variant)
#
# OpenROAD's check_antennas counts a net's driver for every layer and reads the cells' abstract gate
# areas, so a gate that the strict copy of the kit's deck (tests/antenna/antenna_check.py) finds over
# 200 can read far under it there (kit2-3: 200.61 against 6.97 under one flop's scan-data pin), and the
# ECO's antenna rounds never see it. This step reads the check's marker points (TDEC_ANTENNA_POINTS, x
# and y in microns, one pair a marker), finds the input pin of the standard cell under each, puts one
# sg13g2_antennanp beside that cell on the pin's net, legalizes it with every other cell locked, strips
# and reroutes the net, and writes the database as the fill stage of its variant.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(TDEC_ECO_BASE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TDEC_ECO_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $macro_diodes::master_name]
set diode_pin [lindex [$master getMTerms] [lsearch -exact [lmap m [$master getMTerms] {$m getSigType}] SIGNAL]]

set points $::env(TDEC_ANTENNA_POINTS)
if {[llength $points] == 0 || [llength $points] % 2 != 0} {
  utl::error FLW 940 "TDEC_ANTENNA_POINTS holds [llength $points] numbers, not pairs of x and y."
}

eco::snapshot
remove_fillers
global_route -start_incremental

# The input pin under each marker: the pin of the cell whose box holds the point that lies nearest to it
set pins [dict create]
foreach {x y} $points {
  set px [expr {round($x * $scale)}]
  set py [expr {round($y * $scale)}]
  set best ""
  set best_gap ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
      continue
    }
    if {[[$inst getMaster] isBlock] || [macro_diodes::is_diode $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
        continue
      }
      set gap [macro_diodes::distance $px $py [$iterm getBBox]]
      if {$best eq "" || $gap < $best_gap} {
        set best $iterm
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 939 "No standard-cell input pin under the antenna marker at $x $y."
  }
  dict set pins "[[$best getInst] getName]/[[$best getMTerm] getName]" $best
}

# One diode beside each such cell, on the pin's net
set added 0
dict for {name iterm} $pins {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set diode_name "antenna_fix_$::env(FLOW_VARIANT)_$added"
  while {[$block findInst $diode_name] ne "NULL"} {
    append diode_name _
  }
  set diode [odb::dbInst_create $block $master $diode_name]
  [$diode findITerm [$diode_pin getName]] connect $net
  set box [$inst getBBox]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  puts "antenna fix: $diode_name on [$net getName] beside $name"
  incr added
}
utl::info FLW 938 "Antenna fix: [expr {[llength $points] / 2}] markers, [dict size $pins] pins, $added diodes added."

eco::place_new
global_connect
eco::strip_touched
eco::route_and_write
