# Memory clock taps after routing

# Move each memory clock tap whose routed lead lies outside its window to the tree net that brings it
# closest to 0.9 ns at slow, keeping 0.3 ns at fast and 0.25 ns to the earliest feeding flop
# The taps are chosen on placement estimates in the tree stage, and routing moved two leads out of
# the window in the earlier line (1.081 and 0.781 ns at slow). Here the arrivals come from the
# sign-off's extraction of the routed database. Only taps that are plain buffers move, and never
# above a clock gate, so the gating of every memory clock stays as the tree stage built it.
namespace eval retap {
  variable low 0.8
  variable high 1.0
  variable target 0.9
  variable fast_low 0.3
  variable feed_low 0.25
}

proc retap::pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    utl::error FLW 997 "Memory clock retap cannot find the pin $name."
  }
  return $pin
}

proc retap::arrival {pin side} {
  set value [get_property [retap::pin $pin] arrival_${side}_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

# Walk up to four cells from a net towards its drivers or its loads, and collect the flops' clock pins
proc retap::walk {net upstream {depth 4}} {
  set clocks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$iterm isOutputSignal] != $upstream} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && ($upstream || [[$iterm getMTerm] getName] eq "D")} {
      lappend clocks "[$inst getName]/CLK"
    } elseif {$depth > 0} {
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other isOutputSignal] != $upstream && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          lappend clocks {*}[retap::walk [$other getNet] $upstream [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

# Get the clock pins of the flops that read a memory port or feed it
proc retap::flops {memory port} {
  set reading {}
  set feeding {}
  foreach iterm [$memory getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![string match "${port}_*" $pin] || [string match "${port}_BIST*" $pin]
        || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend reading {*}[retap::walk [$iterm getNet] 0]
    } else {
      lappend feeding {*}[retap::walk [$iterm getNet] 1]
    }
  }
  return [list [lsort -unique $reading] [lsort -unique $feeding]]
}

# Measure a memory port's leads: the mean of its registers at slow and fast, and the earliest feeding flop at fast
proc retap::leads {name registers feeding} {
  set slow 0.0
  set fast 0.0
  foreach pin $registers {
    set slow [expr {$slow + [retap::arrival $pin max]}]
    set fast [expr {$fast + [retap::arrival $pin min]}]
  }
  set slow_lead [expr {$slow / [llength $registers] - [retap::arrival $name max]}]
  set fast_lead [expr {$fast / [llength $registers] - [retap::arrival $name min]}]
  set feed_lead 1e9
  foreach pin $feeding {
    set feed_lead [expr {min($feed_lead, [retap::arrival $pin min] - [retap::arrival $name min])}]
  }
  return [list $slow_lead $fast_lead $feed_lead]
}

# Score how far leads lie from their target and outside their windows, in ns
proc retap::score {slow_lead fast_lead feed_lead} {
  variable target
  variable low
  variable high
  variable fast_low
  variable feed_low
  return [expr {abs($slow_lead - $target) + 10.0 * max(0.0, $low - $slow_lead) + 10.0 * max(0.0, $slow_lead - $high)
    + 10.0 * max(0.0, $fast_low - $fast_lead) + 10.0 * max(0.0, $feed_low - $feed_lead)}]
}

# List the tree nets from a flop's clock pin up to the first clock gate or the port
proc retap::path {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm CLK] getNet]
  set nets {}
  while {$net ne "NULL" && [llength $nets] < 64} {
    lappend nets $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
          return $nets
        }
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return $nets
}

set block [ord::get_db_block]
set moved 0
set index 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set clock_pin [$memory findITerm ${port}_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set tap "NULL"
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_8"} {
        set tap [$iterm getInst]
      }
    }
    lassign [retap::flops $memory $port] reading feeding
    set registers [expr {[llength $reading] ? $reading : $feeding}]
    if {$tap eq "NULL" || ![llength $registers]} {
      continue
    }

    # Measure the routed leads
    set name "[$memory getName]/${port}_CLK"
    lassign [retap::leads $name $registers $feeding] slow_lead fast_lead feed_lead
    set line [format "%s: lead %.3f ns at slow, %.3f ns at fast, %.3f ns to the earliest feeding flop" \
      $name $slow_lead $fast_lead $feed_lead]
    if {[retap::score $slow_lead $fast_lead $feed_lead] <= abs($slow_lead - $retap::target) && $slow_lead >= $retap::low
        && $slow_lead <= $retap::high} {
      puts "$line, kept"
      continue
    }

    # Try the tap on each tree net of the nearest register's path and in each size, and keep the best
    # The tree's levels lie tens to hundreds of picoseconds apart, so the size is chosen with the net.
    set current [[$tap findITerm A] getNet]
    set best [list $current sg13g2_buf_8]
    set best_score [retap::score $slow_lead $fast_lead $feed_lead]
    foreach net [retap::path [lindex $registers 0]] {
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        replace_cell [$tap getName] $size
        set score [retap::score {*}[retap::leads $name $registers $feeding]]
        if {$score < $best_score - 0.001} {
          set best [list $net $size]
          set best_score $score
        }
      }
    }
    lassign $best net size
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $current
    replace_cell [$tap getName] sg13g2_buf_8
    if {$net eq $current && $size eq "sg13g2_buf_8"} {
      puts "$line, no better tap"
      continue
    }

    # Put a new tap buffer on the chosen net, so that the ECO routes both tree nets again
    if {$net ne $current} {
      set location [$tap getLocation]
      set output [[$tap findITerm X] getNet]
      set wire [$current getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      odb::dbInst_destroy $tap
      set tap [odb::dbInst_create $block [[ord::get_db] findMaster $size] memory_clock_retap_$index]
      [$tap findITerm A] connect $net
      [$tap findITerm X] connect $output
      $tap setLocation {*}$location
      $tap setPlacementStatus PLACED
      incr index
      append line ", moved from [$current getName] to [$net getName]"
    } else {
      replace_cell [$tap getName] $size
    }
    incr moved
    lassign [retap::leads $name $registers $feeding] slow_lead fast_lead feed_lead
    puts [format "%s, %s, now %.3f ns at slow, %.3f ns at fast, %.3f ns to the earliest feeding flop (estimated)" \
      $line $size $slow_lead $fast_lead $feed_lead]
  }
}
global_connect
utl::info FLW 996 "Moved $moved memory clock taps."
