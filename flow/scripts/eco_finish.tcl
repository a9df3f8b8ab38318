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
# margin, repairs by sizing and pin swaps, delays the clock of flops that still miss where their
# outputs have slack to give, and routes again every net whose cells or connections changed.
# It moves no memory clock tap.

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
# Without a source, repair takes wire load models (EST-0027). estimate_parasitics followed by
# read_spef stops repair with EST-0104, so set the source alone: changed nets are then estimated
# on placement with the calibrated layer RC, and the rest keep the sign-off's parasitics.
est::set_parasitics_src placement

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

# The pins of every signal net, to find the nets whose connections change
proc finish_connections {} {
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
proc finish_chains {margin} {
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

set_dont_use {sg13g2_buf_1 sg13g2_inv_1}
eco::snapshot
set connections_before [finish_connections]
remove_fillers
global_route -start_incremental

set chains [finish_chains 0.1]
puts "chains: [llength $chains] fanout-one rebuffer cells on setup paths within 0.1 ns: $chains"
# remove_buffers stops here with GRT-0703 (no global route segment at the merged pin), so each
# buffer is taken out by hand: its load moves to its input net, then the buffer and its output
# net go. The input net's pins change, so its wires are stripped below.
foreach name $chains {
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
finish_report unbuffered

# Delays the clock of each flop whose input misses the margin while every path from its output has
# more than the given slack: a chain of smallest allowed buffers on its clock pin, next to the flop
proc finish_skew {margin downstream stages} {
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

# repair_timing's buffering strung 29 rebuffer cells with one load each on a side path of the odd
# lane in the second run of this pass, which its estimates read as cheap and the sign-off at 3.6 ns:
# repair here sizes and swaps only, and the flops that still miss borrow time from their outputs.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
finish_report sized
set skewed [finish_skew 0.1 1.0 3]
puts "skew: [llength $skewed] flops behind three sg13g2_buf_2 on their clock pin: $skewed"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold -hold_margin 0.04 -verbose
finish_report repaired
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3

eco::place_new
eco::strip_touched
# Nets whose connections changed on a cell that kept its master and place: removed buffers and
# swapped pins
set changed 0
dict for {name pins} [finish_connections] {
  if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq $pins} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
utl::info FLW 979 "ECO stripped $changed more nets whose connections changed."
eco::route_and_write
