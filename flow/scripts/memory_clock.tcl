# Early memory clocks

# Share the settings with the procedures below, because the flow sources this file inside a procedure
global block db units lead_target lead_low lead_high fast_lead_low feed_lead_low
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set lead_target 0.9
set lead_low 0.8
set lead_high 1.0
set fast_lead_low 0.3

# Keep the earliest flop that feeds a memory input 0.25 ns behind the memory clock at the fast corner
# The inputs' hold time there is 0.30 ns, plus 0.05 ns of uncertainty and the flow's 0.02 ns margin,
# against a fastest clock-to-output of 0.12 ns. A tap that leads only the average of the port's flops
# left 14 hold buffers on LLR bank 1, extrinsic bank 1 and metric RAM 0b inputs in route-1.
set feed_lead_low 0.25

# List the memory clock pins that were taken off before the tree, with their former nets
proc memory_clock_pins {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set property [odb::dbStringProperty_find $inst "tdec_clock_$pin"]
      if {$property ne "NULL"} {
        lappend found [list $inst $pin [$block findNet [$property getValue]]]
      }
    }
  }
  return $found
}

# Find the input of the cell that drives a clock net, or NULL at the port
proc clock_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach name {CLK A} {
        set input [$inst findITerm $name]
        if {$input ne "NULL"} {
          return $input
        }
      }
    }
  }
  return "NULL"
}

# List the nets from a register's clock pin back to the clock port
proc clock_path {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $nets] < 64} {
    lappend nets $net
    set source [clock_source $net]
    if {$source eq "NULL"} {
      break
    }
    set net [$source getNet]
  }
  return $nets
}

# Find the flop nearest the memory's clock pin among those that take its read data, or else feed it
proc read_register {memory port} {
  set reading {}
  set feeding {}
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![string match "${port}_*" $pin] || [string match "${port}_BIST*" $pin]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend reading {*}[fanout_flops $net 4]
    } elseif {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend feeding {*}[fanin_flops $net 4]
    }
  }
  set flops [expr {[llength $reading] ? $reading : $feeding}]
  lassign [[$memory findITerm ${port}_CLK] getAvgXY] ok px py
  set best ""
  set best_distance 1e30
  foreach inst [lsort -unique $flops] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Get the clock arrival at a pin, late at the slow corner or early at the fast corner
proc clock_arrival {pin_name {corner slow}} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set arrival [get_property [get_pins $pin_name] $property]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Get the clock arrival at the driver of a net, zero at the port
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_arrival [pin_name $iterm]]
    }
  }
  return 0.0
}

# Find the flops that drive a net through at most a few levels of logic
proc fanin_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        lappend found {*}[fanin_flops [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Find the flops that a net reaches through at most a few levels of logic
proc fanout_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[fanout_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Measure how far a memory port's clock leads the flops that feed it and read it at one corner
proc memory_lead {memory port corner} {
  set name [$memory getName]
  set flops {}
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![string match "${port}_*" $pin] || [string match "${port}_BIST*" $pin]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend flops {*}[fanout_flops $net 4]
    } elseif {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend flops {*}[fanin_flops $net 4]
    }
  }
  set flops [lsort -unique $flops]
  if {![llength $flops]} {
    return {}
  }
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [clock_arrival [$flop getName]/CLK $corner]}]
  }
  return [list [clock_arrival $name/${port}_CLK $corner] [expr {$total / [llength $flops]}] [llength $flops]]
}

# Measure how far a memory port's clock leads the earliest flop that feeds its inputs at the fast corner
proc feed_lead {memory port} {
  set flops {}
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![string match "${port}_*" $pin] || [string match "${port}_BIST*" $pin]
        || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lappend flops {*}[fanin_flops $net 4]
  }
  if {![llength $flops]} {
    return 1e9
  }
  set earliest 1e9
  foreach flop [lsort -unique $flops] {
    set earliest [expr {min($earliest, [clock_arrival [$flop getName]/CLK fast])}]
  }
  return [expr {$earliest - [clock_arrival [$memory getName]/${port}_CLK fast]}]
}

# Report each memory clock against its registers at both corners
proc report_memory_clocks {} {
  set misses 0
  foreach entry [memory_clock_pins] {
    lassign $entry memory pin
    set port [string index $pin 0]
    set line [format "%-40s %s" [$memory getName] $pin]
    foreach corner {slow fast} {
      set measured [memory_lead $memory $port $corner]
      if {![llength $measured]} {
        append line "  $corner: no paths"
        incr misses
        continue
      }
      lassign $measured memory_latency register_latency count
      set lead [expr {$register_latency - $memory_latency}]
      append line [format "  %s: memory %.3f, %d flops %.3f, lead %.3f ns" $corner $memory_latency $count $register_latency $lead]
      if {($corner eq "slow" && ($lead < $::lead_low || $lead > $::lead_high)) || ($corner eq "fast" && $lead < $::fast_lead_low)} {
        incr misses
      }
    }
    set feed [feed_lead $memory $port]
    append line [format "  earliest feeding flop %.3f ns" $feed]
    if {$feed < $::feed_lead_low} {
      incr misses
    }
    puts $line
  }
  utl::info FLW 961 "Memory clock pins outside their lead: $misses."
  return $misses
}

# Count the hold buffers that repair put on memory input nets
proc report_memory_hold_buffers {} {
  global block
  set buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match "hold*" [[$driver getInst] getName]]} {
          incr buffers
        }
      }
    }
  }
  utl::info FLW 962 "Hold buffers on memory input nets: $buffers."
  return $buffers
}

# Hang one memory clock pin on the net, through a buffer or a copy of its clock gate
proc tap {memory pin net gate index} {
  global block db units
  set iterm [$memory findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal]} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
    odb::dbNet_destroy $old
  }
  set bbox [$memory getBBox]
  lassign [$iterm getAvgXY] ok x y
  if {[$memory getOrient] eq "R0"} {
    set y [expr {[$bbox yMin] - 22 * $units}]
  } else {
    set y [expr {[$bbox yMax] + 22 * $units}]
  }
  set tap_net [odb::dbNet_create $block "memory_clock_$index"]
  $tap_net setSigType CLOCK
  $iterm connect $tap_net
  if {$gate eq ""} {
    set cell [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "memory_clock_tap_$index"]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $tap_net
  } else {
    set cell [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] "memory_clock_gate_$index"]
    [$cell findITerm CLK] connect $net
    [$cell findITerm GATE] connect [[$gate findITerm GATE] getNet]
    [$cell findITerm SCE] connect [[$gate findITerm SCE] getNet]
    [$cell findITerm GCLK] connect $tap_net
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Hang each memory clock pin where the tree runs about 0.9 ns ahead of the flops around it
# A clock gate on the way is copied, because a tap above it must keep the gating.
set pins [memory_clock_pins]
set plans {}
set index 0
foreach entry $pins {
  lassign $entry memory pin former
  set port [string index $pin 0]
  set register [read_register $memory $port]
  if {$register eq ""} {
    utl::error FLW 963 "No flop reads or feeds [$memory getName] port $port."
  }
  set nets [clock_path $register]
  set measured [memory_lead $memory $port slow]
  set target [expr {[lindex $measured 1] - $lead_target}]
  set gate ""
  set candidates {}
  foreach net $nets {
    set source [clock_source $net]
    set gated [expr {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
    if {$gated && $net ne $former && $gate eq ""} {
      set candidates {}
      continue
    }
    set delay [expr {$gate eq "" ? 0.15 : 0.3}]
    set arrival [net_arrival $net]
    lappend candidates [list $net $gate [expr {abs($arrival + $delay - $target)}]]
    if {$gated && $net eq $former} {
      set gate [$source getInst]
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 964 "No clock net of [$memory getName] port $port lies on its register's clock path."
  }
  set level 0
  set best 1e30
  for {set i 0} {$i < [llength $candidates]} {incr i} {
    if {[lindex $candidates $i 2] < $best} {
      set best [lindex $candidates $i 2]
      set level $i
    }
  }
  lassign [lindex $candidates $level] net gate
  dict set plans $index [list $memory $pin $candidates $level {}]
  tap $memory $pin $net $gate $index
  incr index
}
global_connect
estimate_parasitics -placement

# Score how far a tap's leads lie outside their windows, in ns
proc lead_miss {memory pin} {
  global lead_low lead_high fast_lead_low feed_lead_low
  set port [string index $pin 0]
  set slow [memory_lead $memory $port slow]
  set fast [memory_lead $memory $port fast]
  if {![llength $slow] || ![llength $fast]} {
    return [list 1e9 0.0 0.0]
  }
  set slow_lead [expr {[lindex $slow 1] - [lindex $slow 0]}]
  set fast_lead [expr {[lindex $fast 1] - [lindex $fast 0]}]
  set fast_lead [expr {min($fast_lead, [feed_lead $memory $port] - $feed_lead_low + $fast_lead_low)}]
  set miss [expr {max(0.0, $lead_low - $slow_lead) + max(0.0, $slow_lead - $lead_high) + max(0.0, $fast_lead_low - $fast_lead)}]
  return [list $miss $slow_lead $fast_lead]
}

# Step each tap one level up or down the tree where its lead misses at either corner, then measure again
# Each level is tried once, and a tap that still misses goes back to the level that missed least.
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  dict for {index plan} $plans {
    lassign $plan memory pin candidates level misses
    lassign [lead_miss $memory $pin] miss slow_lead fast_lead
    dict set misses $level $miss
    set next $level
    if {$miss > 0.0 && ($slow_lead < $lead_low || $fast_lead < $fast_lead_low) && $slow_lead < $lead_high} {
      set next [expr {$level + 1}]
    } elseif {$miss > 0.0 && $slow_lead > $lead_high} {
      set next [expr {$level - 1}]
    }
    if {$next != $level && $next >= 0 && $next < [llength $candidates] && ![dict exists $misses $next]} {
      lassign [lindex $candidates $next] net gate
      tap $memory $pin $net $gate $index
      set level $next
      incr moved
    }
    dict set plans $index [list $memory $pin $candidates $level $misses]
  }
  if {!$moved} {
    break
  }
  global_connect
  estimate_parasitics -placement
}
set moved 0
dict for {index plan} $plans {
  lassign $plan memory pin candidates level misses
  if {![dict exists $misses $level]} {
    dict set misses $level [lindex [lead_miss $memory $pin] 0]
  }
  set best $level
  dict for {tried miss} $misses {
    if {$miss < [dict get $misses $best]} {
      set best $tried
    }
  }
  if {$best != $level} {
    lassign [lindex $candidates $best] net gate
    tap $memory $pin $net $gate $index
    incr moved
  }
}
if {$moved} {
  global_connect
  estimate_parasitics -placement
}
report_memory_clocks
