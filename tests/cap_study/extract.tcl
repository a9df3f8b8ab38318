# Extraction for the capacitance study

read_db $::env(STUDY_DB)
source [file join [file dirname [info script]] names.tcl]

# Extract with one rules file, as the sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(STUDY_RULES)
write_spef $::env(STUDY_SPEF)
puts "wrote $::env(STUDY_SPEF)"
