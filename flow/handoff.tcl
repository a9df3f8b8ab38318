# Hand-off views of tdec

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set libraries "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref"
set memories {
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
}
set corner typical
if {[info exists ::env(HANDOFF_CORNER)]} { set corner $::env(HANDOFF_CORNER) }
puts "Hand-off view $view ([expr {$view eq "layout" ? "no corner" : $corner}])"

# Read the database with plain slashes in its names
# The tree builder escapes the slashes in the names that it makes under a kept module, and the others
# keep plain ones. A SPEF reader takes one form only, so every view gets the plain form, as the sign-off's.
proc read_database {} {
  read_db $::env(HANDOFF_DB)
  set renamed 0
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "Renamed $renamed instances and nets with escaped slashes"
}

# Extract one corner
# The extraction rules are nominal, so the corner's capacitance scale goes into the SPEF's unit, as the
# sign-off does. Flat names hold slashes, so the divider becomes a bar.
if {$view eq "extract"} {
  read_database

  # Take each cut's resistance from the kit's technology LEF
  # The database holds a tenth of the kit's value from Via1 up, and the rules hold none.
  set lef [open $libraries/sg13g2_stdcell/lef/sg13g2_tech.lef]
  set layer ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
    if {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set cut [[ord::get_db_tech] findLayer $layer]
      if {[$cut getType] eq "CUT"} {
        $cut setResistance $ohms
        puts "Cut $layer at $ohms ohm"
      }
    }
  }
  close $lef

  # Extract with the nominal rules
  if {![file readable $::env(HANDOFF_RULES)]} { error "no extraction rules at $::env(HANDOFF_RULES)" }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  set raw $out/tdec_$corner.raw.spef
  write_spef $raw
  exec sed -e "1,20s/^\\*DIVIDER \\/\$/*DIVIDER |/" -e "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $::env(HANDOFF_SCALE) PF/" \
    $raw > $out/tdec_$corner.spef
  file delete $raw
  set unit [exec grep -m1 {^\*C_UNIT} $out/tdec_$corner.spef]
  if {$unit ne "*C_UNIT $::env(HANDOFF_SCALE) PF"} {
    file delete $out/tdec_$corner.spef
    error "the extracted SPEF's unit reads '$unit', not '*C_UNIT $::env(HANDOFF_SCALE) PF'"
  }
  puts "Wrote $out/tdec_$corner.spef with $unit"
  exit
}

# Write the layout views
if {$view eq "layout"} {
  read_database
  write_abstract_lef -bloat_occupied_layers $out/tdec.lef

  # The obstructions cover the occupied layers' shapes, which can stop short of the outline
  # (0.335 um at the east edge of kit2): widen each one to the whole outline.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set file [open $out/tdec.lef]
  set lef [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef span]} { error "no OBS section in $out/tdec.lef" }
  lassign $span first last
  set obs [string range $lef $first $last]
  set rects [regsub -all {RECT\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s*;} $obs $outline obs]
  set layers [regexp -all {LAYER (Metal[1-5]|TopMetal1) ;} $obs]
  if {$layers != 6 || $rects < 6} { error "the abstract obstructs $layers of Metal1 to TopMetal1 with $rects rectangles" }
  set file [open $out/tdec.lef w]
  puts -nonewline $file [string replace $lef $first $last $obs]
  close $file
  puts "Obstructions of Metal1 to TopMetal1 widened to the outline ($outline, $rects rectangles)"

  # Leave out the cells without a signal pin
  set physical {}
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} continue
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical $out/tdec.v
  puts "Wrote $out/tdec.lef and $out/tdec.v without [join [lsort $physical] {, }]"
  exit
}

# Load one corner only
# With several corners loaded, write_timing_model gives every view the slow clock-to-output.
switch $corner {
  slow { lassign {slow_1p08V_125C slow_1p08V_125C} cell_corner memory_corner }
  fast { lassign {fast_1p32V_m40C fast_1p32V_m55C} cell_corner memory_corner }
  typical { lassign {typ_1p20V_25C typ_1p20V_25C} cell_corner memory_corner }
  default { error "unknown corner $corner" }
}
read_liberty $::env(HANDOFF_CELLS)/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
  read_liberty $libraries/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
read_database

# Read the corner's own parasitics
proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
set spef $out/tdec_$corner.spef
read_parasitics $spef

# Read the mode's constraints
# The SPEF is read before the SDC, so that the port budgets count from the extracted mean clock arrival,
# and again after it, because the timer keeps the wire models that the SDC's arrival query reduced.
set ::clock_tree_built 1
set mode func
if {$view eq "sdc"} { set mode $::env(HANDOFF_MODE) }
if {$view eq "liberty"} {
  # Leave out the port drivers and loads, because write_timing_model adds the driving cell's delay into
  # every arc and the load into every clock-to-output table, and the chip would count both twice.
  foreach command {set_driving_cell set_load} {
    rename ::$command ::project_$command
    proc ::$command {args} {}
  }
}
read_sdc constraints/$mode.sdc
if {$view eq "liberty"} {
  foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::project_$command ::$command
  }
}
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef

# Stop on loaded drivers that the SPEF left out
# Drivers without a load have no wire, such as the tree's dummy loads and unread SRAM outputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read report_parasitic_annotation"
}
set block [ord::get_db_block]
set loaded {}
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} continue
  if {[set slash [string last / $name]] < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[[$block findInst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]] getNet]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend loaded $name }
}
puts "Parasitics: [expr {$missing - [llength $loaded]}] drivers without a load are bare, $partial partly annotated"
if {[llength $loaded] + $partial > 0} {
  error "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4]) and $partial partly annotated"
}

# Write the constraints as read
if {$view eq "sdc"} {
  write_sdc -no_timestamp -digits 6 $out/tdec_$mode.sdc
  puts "Wrote $out/tdec_$mode.sdc"
  exit
}

# Write the timing model
write_timing_model -library_name tdec_$corner -cell_name tdec $out/tdec_$corner.lib
puts "Wrote $out/tdec_$corner.lib"
