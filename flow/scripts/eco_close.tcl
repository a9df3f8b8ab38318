# Closing ECO on the routed database, timed with the sign-off extraction
#
# The first ECO round (eco_timing.tcl) repairs against the flow's own extraction, which the
# sign-off reads at about 1.12 times the capacitance at the slow corner. This round reads the
# sign-off's extraction of the database it starts from, one SPEF for each corner, so that the
# repairs see the same loads and slews as the sign-off timing. It also buffers the ports that
# meet logic directly and keeps every clock buffer within the fanout limit of 8.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]

# The flow's corners are named slow and fast; the sign-off writes one SPEF for each of its corners
# Read the slow corner's wires 5% heavier than the sign-off does, so that the repairs leave room
# under every capacitance limit: a net just under the limit here came out at 311 fF against 300
# once its neighbours were routed again, and an SRAM output at 64.8 fF against 64.
set rc $::env(TDEC_ECO_PARASITICS)
file mkdir $::env(RESULTS_DIR)
set slow_spef $::env(RESULTS_DIR)/eco_slow_margin.spef
exec sed -e {s/^\*C_UNIT 1.12 PF/*C_UNIT 1.176 PF/} $rc/slow_1p08V_125C.spef > $slow_spef
if {[catch {exec grep -m1 -c {^\*C_UNIT 1.176 PF} $slow_spef}]} {
  utl::error FLW 987 "The slow SPEF $rc/slow_1p08V_125C.spef does not carry the sign-off's 1.12 capacitance unit."
}
eco::read_timing $::env(TDEC_ECO_BASE) $::env(TDEC_ECO_SDC) \
  [dict create slow $slow_spef fast $rc/fast_1p32V_m40C.spef]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
eco::snapshot
remove_fillers
global_route -start_incremental

# Move the memory clock taps whose routed leads miss their window
if {[info exists ::env(TDEC_ECO_RETAP)] && $::env(TDEC_ECO_RETAP)} {
  source [file join [file dirname [info script]] memory_retap.tcl]
}

# Buffer every switching port that meets logic directly
source [file join [file dirname [info script]] port_buffers.tcl]

# Repair slew, capacitance and fanout; the loads are the sign-off's own, so a small margin serves
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Buffer what repair_design leaves over its limits
eco::fix_electrical

# Keep every clock driver within the fanout limit: move the loads beyond seven behind a new buffer
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } else {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {!$driven || $count <= 8 || [llength $loads] - 7 > 8} {
    if {$driven && $count > 8} {
      utl::warn FLW 984 "Clock net [$net getName] drives $count pins, more than one new buffer can take."
    }
    continue
  }
  set name [$net getName]
  set moved [lrange [lsort $loads] 7 end]
  set tag [string map {/ _} $name]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $name -load_pins $moved \
    -buffer_name eco_fanout_$tag -net_name eco_fanout_net_$tag
  utl::info FLW 982 "Clock net $name: [llength $moved] of [llength $loads] loads behind a new buffer."
}

# Setup and hold against the sign-off's extraction
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.04 -verbose
report_worst_slack -max
report_worst_slack -min

eco::place_new
eco::strip_touched
eco::route_and_write
