# Memory clock pins before the tree

# Find the clock port behind a net, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach name {CLK A} {
          set input [[$iterm getInst] findITerm $name]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Take each memory clock pin off its net and keep the net's name on the memory
# The tree builder then balances the registers alone, and the memories are hung
# on the tree ahead of them after it is built.
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL" || [clock_port $net] eq ""} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    odb::dbStringProperty_create $inst "tdec_clock_$pin" [$net getName]
    $iterm disconnect
    incr taken
  }
}
utl::info FLW 951 "Took $taken memory clock pins off the clock nets."
