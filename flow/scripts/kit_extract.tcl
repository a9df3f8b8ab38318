# Extraction with the updated kit's rules

# Read the routed base
read_db $::env(KIT_ODB)

# Set the cut resistances that the sign-off's extraction sets, in ohms a cut
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract one SPEF for each corner's rules
file mkdir $::env(KIT_SPEF_DIR)
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  set start [clock seconds]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT_RULES_DIR)/$corner.rules
  write_spef $::env(KIT_SPEF_DIR)/$corner.spef
  puts "kit_extract: $corner in [expr {[clock seconds] - $start}] s"
}
