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
set rc $::env(TDEC_ECO_PARASITICS)
eco::read_timing $::env(TDEC_ECO_BASE) $::env(TDEC_ECO_SDC) \
  [dict create slow $rc/slow_1p08V_125C.spef fast $rc/fast_1p32V_m40C.spef]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
eco::snapshot
remove_fillers
global_route -start_incremental

# Buffer every switching port that meets logic directly: an input whose loads are not all buffers,
# inverters or delay cells, or an output whose driver is none of those (antenna diodes aside).
# The scan ports are added by the scan insertion after the flow's buffer_ports has run, so some of
# them meet a flop or a gate directly. Ports that case analysis holds in every mode do not switch.
set static_ports [split [expr {[info exists ::env(TDEC_ECO_STATIC_PORTS)] ? $::env(TDEC_ECO_STATIC_PORTS) : "scan_mode"}]]
set port_buffers {}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in $static_ports} {
    continue
  }
  set logic 0
  set cells 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match "sg13g2_antenna*" [$master getName]]} {
      continue
    }
    incr cells
    set buffer [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
    if {[$bterm getIoType] eq "INPUT" && !$buffer} {
      incr logic
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer} {
      incr logic
    }
  }
  if {$cells == 0 || $logic == 0} {
    continue
  }
  set port [$bterm getName]
  set tag [string map {[ _ ] {}} $port]
  set inst [odb::dbInst_create $block $buffer_master eco_port_$tag]

  # Keep the port's name on the net that touches the port. A netlist writer names a port's net after
  # the port, so a net that keeps that name behind the buffer would be written onto the port itself.
  set side_name eco_port_net_$tag
  if {[$net getName] eq $port} {
    $net rename $side_name
    set side_name $port
  }
  set side [odb::dbNet_create $block $side_name]
  $bterm disconnect
  $bterm connect $side
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $side
    [$inst findITerm X] connect $net
  } else {
    [$inst findITerm X] connect $side
    [$inst findITerm A] connect $net
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend port_buffers $port
}
utl::info FLW 981 "Buffered [llength $port_buffers] ports: $port_buffers"

# Repair slew, capacitance and fanout; the loads are the sign-off's own, so a small margin serves
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Buffer what repair_design leaves, from 95% of the cells' 300 fF limit
# A net just under the limit here came out at 311 fF once its neighbours were routed again.
set_max_capacitance 0.285 [current_design]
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
