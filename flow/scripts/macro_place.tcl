# Macro placement

# Share the geometry with the procedures below, because the flow may source this file inside a procedure
global units halo row_height column_pitch core_left core_bottom
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo
set row_height 3.78
set column_pitch 0.48
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# Find one macro by its master and instance path
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Place a macro with its lower left corner on the row and column grid, rounded down
proc put_macro {inst x y orientation} {
  global units row_height column_pitch core_left core_bottom
  set x [expr {$core_left + floor(($x - $core_left) / $column_pitch + 1e-6) * $column_pitch}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 912 [format "Placed %s at (%.2f, %.2f) %s." [$inst getName] $x $y $orientation]
}

proc width {inst} { expr {double([[$inst getMaster] getWidth]) / $::units} }
proc height {inst} { expr {double([[$inst getMaster] getHeight]) / $::units} }

# Find the memories
set carrier0 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_carrier0*u_macro]
set carrier1 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_carrier1*u_macro]
set llr0 [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_llr0*u_macro]
set llr1 [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_llr1*u_macro]
set ext0 [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_ext0*u_macro]
set ext1 [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_ext1*u_macro]
set metric_0a [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *u_core0*u_metric_a*u_macro]
set metric_0b [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *u_core0*u_metric_b*u_macro]
set metric_1a [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *u_core1*u_metric_a*u_macro]
set metric_1b [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *u_core1*u_metric_b*u_macro]

# Zone A, front end
# North-row macros are R0 and south-row macros MX, so every pin edge faces the band.
put_macro $carrier0 $core_left [expr {$core_top - [height $carrier0]}] R0
put_macro $carrier1 $core_left $core_bottom MX

# Pin gap, with the MAC pins east of LLR bank 0 and the FFT pins west of LLR bank 1
set pin_gap $::env(TDEC_PIN_GAP)
set gap_zone [expr {$core_left + [width $carrier0] + 2 * $halo}]
put_macro $llr0 $gap_zone [expr {$core_top - [height $llr0]}] R0
put_macro $llr1 [expr {$gap_zone + $pin_gap}] $core_bottom MX

# Zone B, banks
set bank_zone [expr {$gap_zone + $pin_gap + [width $llr0] + 2 * $halo}]
put_macro $ext0 $bank_zone [expr {$core_top - [height $ext0]}] R0
put_macro $ext1 $bank_zone $core_bottom MX

# Zone C, cores
# Metric RAMs 0b and 1b stand back to back on the centre line, so each core lies between its own two RAMs.
set core_zone [expr {$bank_zone + [width $ext0] + $halo}]
set core_zone_width [expr {$core_right - $core_zone}]
if {$core_zone_width < 1100.0} {
  utl::error FLW 913 [format "Zone C is %.1f um wide, below 1100 um." $core_zone_width]
}
set metric_left [expr {$core_right - [width $metric_0a]}]
set centre [expr {$core_bottom + round(($core_top - $core_bottom) / 2.0 / $row_height) * $row_height}]
put_macro $metric_0a $metric_left [expr {$core_top - [height $metric_0a]}] R0
put_macro $metric_0b $metric_left $centre MX
put_macro $metric_1b $metric_left [expr {$centre - [height $metric_1b]}] R0
put_macro $metric_1a $metric_left $core_bottom MX
utl::info FLW 914 [format "Zone C is %.1f um wide." $core_zone_width]

# Add soft blockages at the channel mouths
# Keep the band in front of each channel between row macros free during global placement,
# because the channel's wires leave the row there.
proc mouth {left right} {
  global halo units
  set x1 [expr {double([[$left getBBox] xMax]) / $units}]
  set x2 [expr {double([[$right getBBox] xMin]) / $units}]
  if {[$left getOrient] eq "R0"} {
    set y2 [expr {double([[$left getBBox] yMin]) / $units}]
    set y1 [expr {$y2 - 2 * $halo}]
  } else {
    set y1 [expr {double([[$left getBBox] yMax]) / $units}]
    set y2 [expr {$y1 + 2 * $halo}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}
mouth $carrier0 $llr0
mouth $llr1 $ext1
