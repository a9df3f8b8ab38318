# Repair steps shared by the closing ECO's second pass and the kit-update ECO
#
# Both read the sign-off's SPEF on a routed database. repair_timing's buffering there strung chains
# of single-load rebuffer cells that its estimates read as cheap, and its pin swaps change nets that
# eco::strip_touched does not strip, so these procedures find such chains, delay the clock of flops
# whose outputs have slack to give, and strip every net whose connections changed.

# The pins of every signal net, to find the nets whose connections change
proc eco::connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Buffers named rebuffer* with a single load on a setup path within the margin: a chain of them
# only adds delay
proc eco::single_load_chains {margin} {
  set block [ord::get_db_block]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cells [get_cells -quiet -of_objects $pin]
      if {$cells eq ""} {
        continue
      }
      set name [get_full_name $cells]
      if {![string match *rebuffer* $name] || $name in $names} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
            lappend names $name
          }
        }
      }
    }
  }
  return $names
}

# Delays the clock of each flop whose input misses the margin while every path from its output has
# more than the given slack: a chain of smallest allowed buffers on its clock pin, next to the flop
proc eco::skew_flops {margin downstream stages} {
  set block [ord::get_db_block]
  # Read every figure before the first edit: an edit leaves earlier path objects stale
  set flops {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_full_name $pin] eq "[get_full_name $cell]/D"
        && [get_full_name $cell] ni $flops && [get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
      lappend flops [get_full_name $cell]
    }
  }
  set skewed {}
  foreach name $flops {
    set after [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1]
    if {[llength $after] && [get_property [lindex $after 0] slack] >= $downstream} {
      lappend skewed $name
    }
  }
  set tag 0
  foreach name $skewed {
    set clock_pin [get_pins $name/CLK]
    lassign [[$block findInst $name] getLocation] x y
    for {set stage 1} {$stage <= $stages} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $clock_pin] -load_pins [list $clock_pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_skew_${tag}_$stage -net_name eco_skew_net_${tag}_$stage
    }
    incr tag
  }
  return $skewed
}

# Takes out buffers with one load by hand: remove_buffers stopped inside incremental global routing
# with GRT-0703 (no global route segment at the merged pin). Each buffer's load moves to its input
# net, then the buffer and its output net go; the input net's pins change, so eco::strip_changed
# strips its wires.
proc eco::remove_single_load {names} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set in_net NULL
    set out_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set in_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
      utl::error FLW 978 "Rebuffer cell $name has no input or output net."
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
}

# Strips the wires of every net whose pins differ from a record of eco::connections: nets on a cell
# that kept its master and place, after a removed buffer or swapped pins, which eco::strip_touched
# does not see
proc eco::strip_changed {before} {
  set changed 0
  dict for {name pins} [eco::connections] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  utl::info FLW 979 "ECO stripped $changed more nets whose connections changed."
}

# Read the sign-off's extraction in RC with the slow wires 5% heavier, from the capacitance unit
# UNIT of its slow SPEF to HEAVIER. Without a source, repair takes wire load models (EST-0027), and
# estimate_parasitics followed by read_spef stops repair with EST-0104, so set the source alone:
# changed nets are then estimated on placement with the calibrated layer RC, and the rest keep the
# sign-off's parasitics.
proc eco::read_heavier_timing {rc unit heavier message} {
  file mkdir $::env(RESULTS_DIR)
  set spef $::env(RESULTS_DIR)/eco_slow_margin.spef
  exec sed -e "s/^\\*C_UNIT $unit PF/*C_UNIT $heavier PF/" $rc/slow_1p08V_125C.spef > $spef
  if {[catch {exec grep -m1 -c "^\\*C_UNIT $heavier PF" $spef}]} {
    utl::error FLW $message "The sign-off's slow SPEF in $rc lacks its capacitance unit of $unit PF."
  }
  eco::read_timing $::env(TDEC_ECO_BASE) $::env(TDEC_ECO_SDC) \
    [dict create slow $spef fast $rc/fast_1p32V_m40C.spef]
  est::set_parasitics_src placement
}

# Report the worst slacks and the electrical misses under a label
proc eco::finish_report {label} {
  puts "timing $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
