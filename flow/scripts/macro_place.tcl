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

# Lay the zones out from the east edge
# Zone C takes its set width and zone A everything west of the pin gap, because the demapper and the
# re-estimator, which sit in zone A's band, hold most of the logic.
set pin_gap $::env(TDEC_PIN_GAP)
set core_zone_width $::env(TDEC_CORE_ZONE)
if {$core_zone_width < 1100.0} {
  utl::error FLW 913 [format "Zone C is %.1f um wide, below 1100 um." $core_zone_width]
}
set core_zone [expr {$core_right - $core_zone_width}]
set bank_zone [expr {$core_zone - 2 * $halo - [width $ext0]}]
set gap_zone [expr {$bank_zone - 2 * $halo - $pin_gap - [width $llr0]}]
set front_zone [expr {$gap_zone - 2 * $halo - [width $carrier0]}]
if {$front_zone < $core_left} {
  utl::error FLW 915 "The macro rows are wider than the core."
}

# Zone A, front end, with the carrier stores at its east end beside the pin gap
# North-row macros are R0 and south-row macros MX, so every pin edge faces the band.
put_macro $carrier0 $front_zone [expr {$core_top - [height $carrier0]}] R0
put_macro $carrier1 $front_zone $core_bottom MX

# Pin gap, with the MAC pins east of LLR bank 0 and the FFT pins west of LLR bank 1
put_macro $llr0 $gap_zone [expr {$core_top - [height $llr0]}] R0
put_macro $llr1 [expr {$gap_zone + $pin_gap}] $core_bottom MX

# Zone B, banks
put_macro $ext0 $bank_zone [expr {$core_top - [height $ext0]}] R0
put_macro $ext1 $bank_zone $core_bottom MX

# Zone C, cores
# Metric RAMs 0b and 1b stand back to back on the centre line, so each core lies between its own two RAMs.
set metric_left [expr {$core_right - [width $metric_0a]}]
set centre [expr {$core_bottom + round(($core_top - $core_bottom) / 2.0 / $row_height) * $row_height}]
put_macro $metric_0a $metric_left [expr {$core_top - [height $metric_0a]}] R0
put_macro $metric_0b $metric_left $centre MX
put_macro $metric_1b $metric_left [expr {$centre - [height $metric_1b]}] R0
put_macro $metric_1a $metric_left $core_bottom MX
utl::info FLW 914 [format "Zone A is %.1f um and zone C %.1f um wide." [expr {$gap_zone - $core_left}] $core_zone_width]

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
