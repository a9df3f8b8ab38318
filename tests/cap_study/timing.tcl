# Timing for the capacitance study

set corner $::env(STUDY_CORNER)
set margin $::env(STUDY_MARGIN)
set watched {sg13g2_a22oi_1 sg13g2_a221oi_1}
# Take the cells' Liberty from the flow's platform, as the sign-off does. The kit's newer copy gives
# wider pin capacitance ranges, which slows the slow corner by about 0.3 ns on the worst path.
set cell_libraries "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"
set memory_libraries "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
set memories {
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Load this corner alone
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set memory_corner slow_1p08V_125C
    set side max
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set memory_corner fast_1p32V_m55C
    set side min
  }
  default {
    error "unknown corner $corner"
  }
}
read_liberty $cell_libraries/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
  read_liberty $memory_libraries/${memory}_$memory_corner.lib
}
read_db $::env(STUDY_DB)
source [file join [file dirname [info script]] names.tcl]

# Annotate the wires ahead of the constraints, whose port budgets follow the clock arrivals
# Read the names with the SPEF's own divider, because a slash is part of the flat names.
set divider [lindex [exec grep -m1 DIVIDER $::env(STUDY_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(STUDY_SPEF)
sta::set_path_divider /
puts "parasitics from $::env(STUDY_SPEF) with divider $divider"
report_parasitic_annotation

# Read the functional constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Count the watched cells in the database
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $watched} {
    incr placed
  }
}
set cells [get_cells -hierarchical -filter "ref_name == [lindex $watched 0] || ref_name == [lindex $watched 1]" *]
set outputs [get_pins -of_objects $cells -filter "direction == output"]
if {[llength $cells] != $placed || [llength $outputs] != $placed} {
  error "the timer finds [llength $cells] watched cells and [llength $outputs] outputs, the database $placed"
}
set watched_pins {}
foreach pin $outputs {
  dict set watched_pins [get_full_name $pin] 1
}
puts "watched_cells $placed"

# Collect the worst path of each endpoint up to a slack
proc worst_by_endpoint {side slack_max args} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $slack_max -endpoint_path_count 1 \
                      -group_path_count 10000000 {*}$args] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
      dict set found $endpoint [list $slack $path_end]
    }
  }
  return $found
}

proc watched_on_path {path_end} {
  set count 0
  foreach point [get_property $path_end points] {
    if {[dict exists $::watched_pins [get_full_name [get_property $point pin]]]} {
      incr count
    }
  }
  return $count
}

# Report the slack figures of this side
set failing [worst_by_endpoint $side 0]
set total 0.0
foreach {endpoint entry} $failing {
  set total [expr {$total + [lindex $entry 0]}]
}
report_worst_slack -$side -digits 4
report_tns -$side -digits 4
puts [format "total_negative_slack %.4f" $total]
puts "failing_endpoints [dict size $failing]"
puts "violation_count [sta::endpoint_violation_count $side]"

# Count failing endpoints with any failing path through a watched cell
if {$side eq "max"} {
  set through [worst_by_endpoint $side 0 -through $outputs]
  puts "failing_through_watched [dict size $through]"

  # Count endpoints near the margin whose worst path passes a watched cell
  # Charge the margin once for each watched cell on that path to estimate the slack after replacement,
  # looking three margins deep for paths with more than one such cell.
  set near_count 0
  set near_watched 0
  set estimated_worst 1e9
  set estimated_failing 0
  set estimated_total 0.0
  foreach {endpoint entry} [worst_by_endpoint $side [expr {3 * $margin}]] {
    set slack [lindex $entry 0]
    set count [watched_on_path [lindex $entry 1]]
    set estimate [expr {$slack - $margin * $count}]
    if {$slack < $margin} {
      incr near_count
      incr near_watched [expr {$count > 0}]
    }
    set estimated_worst [expr {min($estimated_worst, $estimate)}]
    if {$estimate < 0} {
      incr estimated_failing
      set estimated_total [expr {$estimated_total + $estimate}]
    }
  }
  set near_any [worst_by_endpoint $side $margin -through $outputs]
  puts "endpoints_below_margin $near_count"
  puts "worst_path_through_watched_below_margin $near_watched"
  puts "any_path_through_watched_below_margin [dict size $near_any]"
  puts [format "estimated_after_replacement worst %.4f total %.4f failing %d" $estimated_worst $estimated_total \
          $estimated_failing]
}
report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout}
puts "STUDY FINISHED"
