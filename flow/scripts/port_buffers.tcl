# Port buffers

set block [ord::get_db_block]

# Buffer every switching port that meets logic directly: an input whose loads are not all buffers,
# inverters or delay cells, or an output whose driver is none of those (antenna diodes aside).
# The scan ports are added by the scan insertion after the flow's buffer_ports has run, so some of
# them meet a flop or a gate directly. Ports that case analysis holds in every mode do not switch.
set static_ports [split [expr {[info exists ::env(TDEC_STATIC_PORTS)] ? $::env(TDEC_STATIC_PORTS) : "scan_mode"}]]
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
  set inst [odb::dbInst_create $block $buffer_master port_buffer_$tag]

  # Keep the port's name on the net that touches the port. A netlist writer names a port's net after
  # the port, so a net that keeps that name behind the buffer would be written onto the port itself.
  set side_name port_buffer_net_$tag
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
