# Kit-update ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]

namespace eval kit {
  variable times {}
  variable replaced [dict create]
}

# Run one step and keep its wall time for the summary
proc kit::step {name script} {
  variable times
  set start [clock milliseconds]
  uplevel 1 $script
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend times $name $seconds
  utl::info FLW 990 [format "Step %s took %.0f s." $name $seconds]
}

proc kit::barred_count {barred} {
  set counts [dict create]
  foreach cell $barred {
    dict set counts $cell 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[dict exists $counts $cell]} {
      dict incr counts $cell
    }
  }
  return $counts
}

proc kit::report_barred {label counts} {
  set total 0
  dict for {cell count} $counts {
    puts [format "barred %-8s %-22s %6d" $label $cell $count]
    incr total $count
  }
  puts [format "barred %-8s %-22s %6d" $label total $total]
  return $total
}

# Worst slacks and electrical violations as this session times them
proc kit::worst_slack {kind} {
  sta::redirect_string_begin
  report_worst_slack -$kind -digits 4
  set text [sta::redirect_string_end]
  if {![regexp "worst slack $kind (\\S+)" $text -> slack]} {
    utl::error FLW 989 "Cannot read the worst $kind slack from: $text"
  }
  return $slack
}

proc kit::report_timing {label} {
  set figures [dict create \
    setup [kit::worst_slack max] hold [kit::worst_slack min] \
    slew [llength [eco::violators max_slew]] \
    capacitance [llength [eco::violators max_capacitance]] \
    fanout [llength [eco::violators max_fanout]]]
  puts [format "timing %-8s setup %8.3f ns  hold %8.3f ns  slew %4d  capacitance %4d  fanout %4d" $label \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] \
    [dict get $figures capacitance] [dict get $figures fanout]]
  return $figures
}

# The smallest cell of the same function and a larger drive that is not barred
proc kit::next_size {cell barred} {
  if {![regexp {^(.*_)(\d+)$} $cell -> stem drive]} {
    utl::error FLW 991 "No drive strength in the cell name $cell."
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> size] && $size > $drive && $name ni $barred
          && ($best eq "" || $size < [lindex $best 1])} {
        set best [list $name $size]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 992 "No allowed larger size of $cell."
  }
  return [lindex $best 0]
}

proc kit::swap {inst cell} {
  variable replaced
  set master [[ord::get_db] findMaster $cell]
  if {![$inst swapMaster $master]} {
    utl::error FLW 993 "Cannot swap [$inst getName] to $cell."
  }
  dict set replaced [$inst getName] $cell
}

# Setup slack of every input pin on the given cells, by pin name
proc kit::input_slacks {cells} {
  set slacks [dict create]
  set filter [join [lmap cell $cells {string cat "ref_name == " $cell}] " || "]
  set insts [get_cells -hierarchical -filter $filter *]
  foreach pin [get_pins -of_objects $insts -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      set slack 1e30
    }
    dict set slacks [get_full_name $pin] $slack
  }
  return $slacks
}

# Rebuild an AND-OR-invert cell from allowed cells. The pair with the worse setup slack goes straight
# into an a21oi, and the other pair (with C1) is formed ahead of it by an and2 (a21o).
proc kit::split {inst slacks} {
  variable replaced
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set direct {A1 A2}
  set side {B1 B2}
  if {[dict get $slacks B] < [dict get $slacks A]} {
    set direct {B1 B2}
    set side {A1 A2}
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  dict set replaced $name {}

  set output [odb::dbInst_create $block [$db findMaster sg13g2_a21oi_1] kit_${name}_1]
  if {$cell eq "sg13g2_a22oi_1"} {
    set front [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] kit_${name}_2]
    set front_pins [list A [lindex $side 0] B [lindex $side 1]]
    dict set replaced kit_${name}_2 sg13g2_and2_1
  } else {
    set front [odb::dbInst_create $block [$db findMaster sg13g2_a21o_1] kit_${name}_2]
    set front_pins [list A1 [lindex $side 0] A2 [lindex $side 1] B1 C1]
    dict set replaced kit_${name}_2 sg13g2_a21o_1
  }
  dict set replaced kit_${name}_1 sg13g2_a21oi_1
  set inner [odb::dbNet_create $block kit_${name}_net]

  [$output findITerm A1] connect [dict get $nets [lindex $direct 0]]
  [$output findITerm A2] connect [dict get $nets [lindex $direct 1]]
  [$output findITerm B1] connect $inner
  [$output findITerm Y] connect [dict get $nets Y]
  foreach {pin old} $front_pins {
    [$front findITerm $pin] connect [dict get $nets $old]
  }
  [$front findITerm X] connect $inner
  foreach new [list $output $front] {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
  }
}

# Instances that the stage touched beyond the barred replacements, fill, taps and diodes aside
proc kit::count_touched {} {
  variable replaced
  set now [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set physical {^sg13g2_(fill|decap|antenna|tap)}
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name state} $eco::before {
    lassign $state cell location
    if {[regexp $physical $cell]} {
      continue
    }
    if {![dict exists $now $name]} {
      if {![dict exists $replaced $name]} {
        dict incr counts removed
      }
      continue
    }
    lassign [dict get $now $name] new_cell new_location
    if {[dict exists $replaced $name]} {
      if {$new_cell ne [dict get $replaced $name]} {
        dict incr counts resized
      }
    } elseif {$new_cell ne $cell} {
      dict incr counts resized
    } elseif {$new_location ne $location} {
      dict incr counts moved
    }
  }
  dict for {name state} $now {
    if {![dict exists $eco::before $name] && ![dict exists $replaced $name]
        && ![regexp $physical [lindex $state 0]]} {
      dict incr counts added
    }
  }
  return $counts
}

set barred [eco::barred_cells $::env(TDEC_KIT_BARRED)]
utl::info FLW 995 "Barred cells: $barred"

proc kit::read_spefs {rc} {
  read_spef -corner slow $rc/slow_1p08V_125C.spef
  read_spef -corner fast $rc/fast_1p32V_m40C.spef
}

# Read the base with the updated kit's extraction, one SPEF for each corner, before and after the SDC
# The port budgets take the mean clock arrival when the SDC is read (see eco::read_timing).
set rc $::env(TDEC_ECO_PARASITICS)
kit::step read {
  read_db $::env(TDEC_ECO_BASE)/6_final.odb
  kit::read_spefs $rc
  set ::clock_tree_built 1
  read_sdc $::env(TDEC_ECO_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Scale the platform's wire capacitance on the updated layers for the nets that repair estimates
  # The platform gives no TopMetal1 value, and routing stops at Metal5, so that layer keeps its default.
  set scale $::env(TDEC_KIT_CAP_SCALE)
  set scaled_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set scaled 0
  set setrc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $setrc] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]
        && $layer in $scaled_layers} {
      set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
      incr scaled
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
      set_wire_rc $kind -resistance $res -capacitance [expr {$cap * $scale}]
      incr scaled
    }
  }
  close $setrc
  if {$scaled != 7} {
    utl::error FLW 996 "Scaled $scaled of the 7 wire RC lines expected in setRC.tcl."
  }
  set_propagated_clock [all_clocks]

  # Let repair estimate the nets that it changes, with the scaled RC, and keep the extraction elsewhere
  # Without a source, repair takes wire load models (EST-0027), which give no wire on this kit.
  # estimate_parasitics followed by read_spef stops repair with EST-0104, so set the source alone.
  est::set_parasitics_src placement
}

set_dont_use [concat $barred $::env(DONT_USE_CELLS)]
set barred_before [kit::barred_count $barred]
set base_instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_(fill|decap|antenna|tap)} [[$inst getMaster] getName]]} {
    incr base_instances
  }
}
set timing_before [kit::report_timing before]
report_tns

set block [ord::get_db_block]
eco::snapshot
set connections_before [eco::connections]
remove_fillers
global_route -start_incremental

# Replace the barred cells
kit::step replace {
  set input_slacks [kit::input_slacks {sg13g2_a22oi_1 sg13g2_a221oi_1}]
  set splits {}
  set swaps {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ni $barred} {
      continue
    }
    if {$cell in {sg13g2_a22oi_1 sg13g2_a221oi_1}} {
      set name [$inst getName]
      lappend splits $inst [dict create \
        A [expr {min([dict get $input_slacks $name/A1], [dict get $input_slacks $name/A2])}] \
        B [expr {min([dict get $input_slacks $name/B1], [dict get $input_slacks $name/B2])}]]
    } elseif {[string match sg13g2_dlygate* $cell]} {
      lappend swaps $inst [kit::next_size sg13g2_buf_0 $barred]
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $cell]} {
      lappend swaps $inst [kit::next_size $cell $barred]
    } else {
      utl::error FLW 997 "No replacement for the barred cell $cell."
    }
  }
  foreach {inst cell} $swaps {
    kit::swap $inst $cell
  }
  foreach {inst slacks} $splits {
    kit::split $inst $slacks
  }
  utl::info FLW 998 "Swapped [expr {[llength $swaps] / 2}] cells in place and split [expr {[llength $splits] / 2}]."
}
set timing_replaced [kit::report_timing replaced]

# Repair slew, capacitance and fanout, then buffer what repair_design leaves from 95% of the limit
kit::step electrical {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  set_max_capacitance 0.285 [current_design]
  eco::fix_electrical

  # Lift the design limit above every cell's own, so that Liberty's limits bind again in the figures
  set_max_capacitance 1.0 [current_design]
}

# Repair setup, then the hold that the delay cells gave
# Buffer removal stays off, because it would take nets and their names out of the netlist. Buffering
# stays off too: in the closing ECO it strung single-load rebuffer chains that its estimates read
# as cheap. Flops that still miss get a later clock where their outputs have slack to give.
kit::step setup {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
  set skewed [eco::skew_flops 0.05 1.0 3]
  utl::info FLW 977 "[llength $skewed] flops behind three sg13g2_buf_2 on their clock pin: $skewed"
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
}
kit::step hold {
  repair_timing -hold -hold_margin 0.04 -verbose
}
set timing_repaired [kit::report_timing repaired]

kit::step place {
  eco::place_new
}
set touched [kit::count_touched]
kit::step route {
  eco::strip_touched
  eco::strip_changed $connections_before
  eco::route_and_write
}

# Time the routed result with the updated rules, after the database is written
kit::step extract {
  foreach corner {slow fast} file {slow_1p08V_125C fast_1p32V_m40C} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(TDEC_KIT_RULES)/$file.rules
    write_spef $::env(RESULTS_DIR)/6_1_fill_$file.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill_$file.spef
  }
}
set timing_routed [kit::report_timing routed]

# Summary
set barred_after [kit::barred_count $barred]
kit::report_barred before $barred_before
set left [kit::report_barred after $barred_after]
set total [expr {[dict get $touched added] + [dict get $touched removed] + [dict get $touched resized] + [dict get $touched moved]}]
puts [format "touched added %d removed %d resized %d moved %d total %d of %d base instances (%.2f%%, at most 4%%)" \
  [dict get $touched added] [dict get $touched removed] [dict get $touched resized] [dict get $touched moved] \
  $total $base_instances [expr {100.0 * $total / $base_instances}]]
foreach {label figures} [list before $timing_before replaced $timing_replaced repaired $timing_repaired routed $timing_routed] {
  puts [format "summary %-8s setup %8.3f ns  hold %8.3f ns  slew %4d  capacitance %4d  fanout %4d" $label \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] \
    [dict get $figures capacitance] [dict get $figures fanout]]
}
foreach {name seconds} $kit::times {
  puts [format "wall %-10s %6.0f s" $name $seconds]
}
if {$left != 0} {
  utl::error FLW 999 "$left barred instances are left."
}
