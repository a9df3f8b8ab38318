# Pin placement

# Share the geometry with the procedures below, because the flow sources this file inside a procedure
global units halo die_left die_bottom die_top
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $units}]
set die_bottom [expr {double([$die yMin]) / $units}]
set die_top [expr {double([$die yMax]) / $units}]

# Find one macro by its master and instance path
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# List the ports of one bus or name pattern in bit order
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 922 "No port matches $pattern."
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Spread pins evenly about a centre, on tracks of the given pitch
proc spread {names layer edge centre pitch} {
  global die_left die_bottom die_top
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set position [expr {round(($first + $index * $pitch) / 0.48) * 0.48}]
    switch $edge {
      south { set location [list $position $die_bottom]; set size {0.2 0.8} }
      north { set location [list $position $die_top]; set size {0.2 0.8} }
      west { set position [expr {round(($first + $index * $pitch) / 0.42) * 0.42}]
             set location [list $die_left $position]; set size {0.8 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  utl::info FLW 923 [format "Placed %d pins on the %s edge about %.2f um." $count $edge $centre]
}

proc box {inst side} {
  set bbox [$inst getBBox]
  expr {double([$bbox $side]) / $::units}
}

# FFT pins, south, between carrier store 1 and LLR bank 1
set carrier1 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_carrier1*u_macro]
set llr1 [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_llr1*u_macro]
set fft_pins [concat [ports fft_valid] [ports fft_ready] [ports fft_data*]]
spread $fft_pins Metal2 south [expr {([box $carrier1 xMax] + [box $llr1 xMin]) / 2.0}] 2.4

# MAC pins, north, between LLR bank 0 and extrinsic bank 0
set llr0 [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_llr0*u_macro]
set ext0 [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_ext0*u_macro]
set mac_pins [concat [ports mac_valid] [ports mac_ready] [ports mac_last] [ports mac_data*] [ports mac_status*]]
spread $mac_pins Metal2 north [expr {([box $llr0 xMax] + [box $ext0 xMin]) / 2.0}] 2.4

# Ring, clock, reset and scan pins, west, with the clocks at mid-height
set west_pins [concat [ports scan_out*] [ports scan_in*] [ports scan_en] [ports scan_mode] \
  [ports rst_n] [ports clk] [ports ring_clk] [ports ring_rst_n] \
  [ports ring_out_start] [ports {ring_out\[*}] [ports ring_in_start] [ports {ring_in\[*}]]
spread $west_pins Metal3 west [expr {($die_bottom + $die_top) / 2.0}] 2.52

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    utl::error FLW 924 "Port [$bterm getName] has no pin."
  }
}
