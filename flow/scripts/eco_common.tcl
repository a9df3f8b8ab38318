# Steps shared by the ECO stages on the routed database
#
# A stage records every cell before its edits (eco::snapshot), adds the antenna diodes that its edits
# left missing at the SRAM macros and moves only the new and resized cells (eco::place_new), strips the wires of every net on a changed cell (eco::strip_touched),
# and routes those nets again, repairs antennas, fills and writes the database as the fill stage
# of its variant (eco::route_and_write). The hook runs these inside a procedure, so the state
# lives in the namespace.

namespace eval eco {
  variable before [dict create]
}

# Loads the sign-off's extraction of the base database, before and after the SDC. The port
# budgets take the mean clock arrival when the SDC is read: read without parasitics, it put
# the fast corner's input hold at fft_data[56] 0.12 ns better than the sign-off's. A later load
# reaches the timer only when the SPEF is read again.
proc eco::read_timing {base sdc spefs} {
  read_db $base/6_final.odb
  dict for {corner spef} $spefs {
    if {$corner eq ""} { read_spef $spef } else { read_spef -corner $corner $spef }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_propagated_clock [all_clocks]
  dict for {corner spef} $spefs {
    if {$corner eq ""} { read_spef $spef } else { read_spef -corner $corner $spef }
  }
}

proc eco::snapshot {} {
  variable before
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

source flow/scripts/macro_diodes.tcl

# Adds the antenna diodes that the edits left missing on nets across an SRAM macro's edge, then
# legalises the new and resized cells with every other cell locked in place
proc eco::place_new {} {
  variable before
  macro_diodes::insert $::env(FLOW_VARIANT)
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

proc eco::strip_touched {} {
  variable before
  set cells 0
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 983 "ECO touched $cells cells of [dict size $before] and [dict size $nets] nets."
}

proc eco::route_and_write {} {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  set round 0
  while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] && $round < 3} {
    incr round
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  set results $::env(RESULTS_DIR)
  file mkdir $results
  write_db $results/6_1_fill.odb
  write_sdc -no_timestamp $results/6_1_fill.sdc
}

# Pins that report_check_types lists as violators of one kind (max_slew, max_capacitance)
proc eco::violators {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name] && $name ni $pins} {
      lappend pins $name
    }
  }
  return $pins
}

proc eco::find_pin {name} {
  set slash [string last / $name]
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$cell ne ""} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_full_name $pin] eq $name} {
        return $pin
      }
    }
  }
  utl::error FLW 985 "ECO cannot find the pin $name that the timer reports."
}

# Moves each antenna diode whose nearest load went behind a new buffer onto the buffer's output net
# (the net of the moved loads now), so that the driver no longer carries the wire to it
proc eco::follow_diodes {diodes loads far net} {
  set moved {}
  foreach load $far {
    dict set moved [lindex $load 0] 1
  }
  foreach diode $diodes {
    lassign [$diode getAvgXY] ok dx dy
    set best ""
    set nearest ""
    foreach load $loads {
      set gap [expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set nearest [lindex $load 0]
      }
    }
    if {[dict exists $moved $nearest]} {
      $diode disconnect
      $diode connect $net
    }
  }
}

# Fixes what repair_design leaves: the far loads of each driver over its capacitance limit behind a
# buffer at their centre (a repeater half way for a single load), a buffer right before each load
# pin over its slew limit, and the far half of the loads of a driver over the fanout limit behind
# a buffer. Clock nets are left to the tree. A buffer at the driver would take the
# whole wire over, which suits only a driver whose limit is far below the buffer's.
proc eco::fix_electrical {} {
  set fixed 0
  foreach name [eco::violators max_capacitance] {
    set pin [eco::find_pin $name]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [get_property $pin direction] ne "output"} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok driver_x driver_y
    # Antenna diodes are no loads to split: each goes with the gate nearest to it
    set loads {}
    set diodes {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal]} {
        if {[macro_diodes::is_diode [$iterm getInst]]} {
          lappend diodes $iterm
          continue
        }
        lassign [$iterm getAvgXY] ok x y
        set load [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend loads [list $load $x $y \
          [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set loads [lsort -real -index 3 $loads]
    if {[llength $loads] == 1} {
      set far $loads
      set x [expr {($driver_x + [lindex $loads 0 1]) / 2}]
      set y [expr {($driver_y + [lindex $loads 0 2]) / 2}]
    } else {
      set far [lrange $loads [expr {[llength $loads] / 2}] end]
      set x 0
      set y 0
      foreach load $far {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {$x / [llength $far]}]
      set y [expr {$y / [llength $far]}]
    }
    set pins {}
    foreach load $far {
      lappend pins [eco::find_pin [lindex $load 0]]
    }
    set tag [incr fixed]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_cap_$tag -net_name eco_cap_net_$tag
    eco::follow_diodes $diodes $loads $far [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  }
  foreach name [eco::violators max_slew] {
    set pin [eco::find_pin $name]
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[macro_diodes::is_diode [[sta::sta_to_db_pin $pin] getInst]]} {
      continue
    }
    set tag [incr fixed]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name eco_slew_$tag -net_name eco_slew_net_$tag
  }
  # Put the far half of the loads of each signal driver over the fanout limit behind a buffer
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set done {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\d+\s+\d+\s.*\(VIOLATED\)} $line -> name] || [dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set pin [eco::find_pin $name]
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$db_net getSigType] eq "CLOCK" || [get_property $pin direction] ne "output"} {
      continue
    }
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $x]
      }
    }
    set pins {}
    foreach load [lrange [lsort -real -index 1 $loads] [expr {[llength $loads] / 2}] end] {
      lappend pins [eco::find_pin [lindex $load 0]]
    }
    set tag [incr fixed]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pins \
      -buffer_name eco_fanout_$tag -net_name eco_fanout_net_$tag
  }
  utl::info FLW 986 "Inserted $fixed buffers where repair_design left capacitance, slew or fanout over the limits."
}
