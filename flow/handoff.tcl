# Hand-off views of tdec

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set libraries "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref"
set memories {
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Load one corner only
# With several corners loaded, write_timing_model gives every view the slow clock-to-output.
switch $view {
  slow { lassign {slow_1p08V_125C slow_1p08V_125C} cell_corner memory_corner }
  fast { lassign {fast_1p32V_m40C fast_1p32V_m55C} cell_corner memory_corner }
  default { lassign {typ_1p20V_25C typ_1p20V_25C} cell_corner memory_corner }
}
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
  read_liberty $libraries/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
read_db $::env(HANDOFF_DB)

# Write the layout views
if {$view eq "layout"} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  write_abstract_lef -bloat_occupied_layers $out/tdec.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $out/tdec.v
  write_sdc -no_timestamp $out/tdec.sdc
  puts "Wrote $out/tdec.lef, tdec.v and tdec.sdc"
  exit
}

# Read the functional constraints without the port drivers
# write_timing_model adds the driving cell's delay into every arc, so the chip would count it twice.
rename ::set_driving_cell ::project_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename ::set_driving_cell {}
rename ::project_set_driving_cell ::set_driving_cell

# Annotate the wires and write the timing model
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name tdec_$view -cell_name tdec $out/tdec_$view.lib
puts "Wrote $out/tdec_$view.lib"
