# Scan chain stitching

# Share the database with the procedures below, because the flow sources this file inside a procedure
global block db
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chain_count 8
set band_count 4

# Find the clock port behind a clock pin, through gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Find the first stages of the synchronizers, whose output feeds another stage of the same synchronizer
proc first_stages {flops} {
  set found {}
  foreach inst $flops {
    set name [$inst getName]
    if {![regexp {^(.*u_sync[^/]*)/} $name -> prefix]} {
      continue
    }
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      continue
    }
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [[$iterm getMTerm] getName] eq "D" && [string match "$prefix/*" [$load getName]]} {
        lappend found $name
      }
    }
  }
  return $found
}

# Order flops along bands across the die, east and west in turn, so a chain starts and ends in the west
proc serpentine {flops bands} {
  if {![llength $flops]} {
    return {}
  }
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low + 1)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - $low) * $bands / $span)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Get the net of an output pin, making one if it is free
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Get the net of a port, making one if it is free
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output from the end of its chain and drop a tie cell left without loads
proc drive_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![llength [$old getBTerms]]} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {!$loads} {
        foreach tie $ties {
          if {[llength [[$tie getMaster] getMTerms]] <= 3} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Sort the scan flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch $root {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$root'." }
  }
}
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
utl::info FLW 932 "Stitching [llength $core_flops] clk and [llength $ring_flops] ring_clk flops into $chain_count chains."

# Balance the chains
# Chain 7 takes the ring_clk flops behind a lockup latch, so its clk part is shorter by their number.
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set ring_chain [expr {$chain_count - 1}]
set ring_size [lindex $sizes $ring_chain]
if {[llength $ring_flops] > $ring_size} {
  utl::error FLW 933 "The ring_clk flops do not fit one chain."
}

# Cut the clk flops into slices from west to east, chain 7 westmost beside the ring node
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [$inst getLocation] 0] $inst}]] {lindex $entry 1}]
set start 0
set chains {}
for {set chain $ring_chain} {$chain >= 0} {incr chain -1} {
  set count [lindex $sizes $chain]
  if {$chain == $ring_chain} {
    set count [expr {$count - [llength $ring_flops]}]
  }
  dict set chains $chain [serpentine [lrange $by_x $start [expr {$start + $count - 1}]] $band_count]
  incr start $count
}

# Avoid ending a chain on a synchronizer's first stage
set unsafe [first_stages [concat $core_flops $ring_flops]]
proc safe_end {flops unsafe} {
  set last [lindex $flops end]
  if {[lsearch -exact $unsafe [$last getName]] < 0} {
    return $flops
  }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    if {[lsearch -exact $unsafe [[lindex $flops $index] getName]] < 0} {
      set swapped [lreplace $flops $index $index $last]
      return [lreplace $swapped end end [lindex $flops $index]]
    }
  }
  utl::error FLW 934 "A chain holds only synchronizer first stages."
}
set ring_order [safe_end [serpentine $ring_flops $band_count] $unsafe]

# Stitch the chains
set tie_high ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [dict get $chains $chain]
  if {$chain != $ring_chain} {
    set flops [safe_end $flops $unsafe]
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  # Insert the lockup latch ahead of the ring_clk flops
  # The latch opens while the last clk flop's clock is low, which holds its data for half a cycle
  # against the skew between clk and ring_clk.
  if {$chain == $ring_chain && [llength $ring_flops]} {
    set last [lindex $flops end]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_latch_$chain"]
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$chain"]
    $tie_high setLocation {*}[$last getLocation]
    $tie_high setPlacementStatus PLACED
    [$latch findITerm RESET_B] connect [output_net $tie_high L_HI]
    set previous [output_net $latch Q]
    foreach inst $ring_order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    set flops [concat $flops $ring_order]
  }

  drive_port "scan_out\[$chain\]" $previous
  utl::info FLW 935 "Chain $chain holds [llength $flops] flops."
}

# Connect the supplies of the new cells
global_connect
