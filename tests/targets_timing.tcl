# Clock arrivals at one corner

set corner $::env(TARGETS_CORNER)
set libraries "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref"
set memories {
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
}
set port_groups {
  fft {fft_*}
  mac {mac_*}
  ring {ring_in* ring_out*}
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
# Read the cells' Liberty from the flow's platform, as the sign-off does; the kit's newer copy has
# wider pin capacitance ranges and times the same paths about 0.28 ns slower at slow.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
  read_liberty $libraries/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
read_db $::env(TARGETS_DB)

# Read the functional constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Annotate the wires
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
  read_spef $::env(TARGETS_SPEF)
  puts "parasitics from $::env(TARGETS_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Get the clock arrival at a pin, late at the slow corner and early at the fast one
proc arrival {pin} {
  set value [get_property $pin arrival_${::side}_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]
                && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"}]
}

# Find the registers within a few cells of a net, towards its drivers or its loads
proc near_registers {net depth direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$iterm isOutputSignal]
    if {($direction eq "in") != $output} {
      continue
    }
    if {[is_register $inst]} {
      if {$direction eq "in" || [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
      continue
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {($direction eq "in" && [$other isInputSignal]) || ($direction eq "out" && [$other isOutputSignal])} {
        lappend found {*}[near_registers $next [expr {$depth - 1}] $direction]
      }
    }
  }
  return [lsort -unique $found]
}

# Print each memory clock pin with the mean arrival at its registers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach clock_pin [$inst getITerms] {
    if {[[$clock_pin getMTerm] getSigType] ne "CLOCK" || [string match "*BIST*" [[$clock_pin getMTerm] getName]]} {
      continue
    }
    set clock_name [[$clock_pin getMTerm] getName]
    set port [string index $clock_name 0]
    set registers {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || $iterm eq $clock_pin || ![string match "${port}_*" $pin]
          || [string match "${port}_BIST*" $pin] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      lappend registers {*}[near_registers $net 4 $direction]
    }
    set arrivals {}
    foreach register [lsort -unique $registers] {
      set value [arrival [get_pins $register/CLK]]
      if {$value ne ""} {
        lappend arrivals $value
      }
    }
    set memory_arrival [arrival [get_pins [$inst getName]/$clock_name]]
    if {$memory_arrival eq "" || ![llength $arrivals]} {
      puts "memory [$inst getName] $clock_name none 0 0"
      continue
    }
    puts [format "memory %s %s %.4f %d %.4f" [$inst getName] $clock_name $memory_arrival [llength $arrivals] \
      [mean $arrivals]]
  }
}

# Print the clock arrivals at the registers on the paths of each interface
foreach {group patterns} $port_groups {
  set cells {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -flat -only_cells -endpoints_only]
  }
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -flat -only_cells -startpoints_only]
  }
  set arrivals {}
  foreach cell [lsort -unique $cells] {
    set master [get_property $cell ref_name]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {![llength $clock_pin] || $master eq "sg13g2_slgcp_1" || [string match "RM_*" $master]} {
      continue
    }
    set value [arrival $clock_pin]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    puts "ports $group 0 0 0 0"
    continue
  }
  puts [format "ports %s %d %.4f %.4f %.4f" $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
}
