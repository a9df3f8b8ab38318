# Worst paths at one corner

set corner $::env(PATHS_CORNER)
set memories {
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
}
switch $corner {
  slow {
    lassign {slow_1p08V_125C slow_1p08V_125C max} cell_corner memory_corner side
  }
  fast {
    lassign {fast_1p32V_m40C fast_1p32V_m55C min} cell_corner memory_corner side
  }
  default {
    error "unknown corner $corner"
  }
}

# Load the corner as the sign-off does, with the flow platform's cell Liberty
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
read_db $::env(PATHS_DB)
source tests/cap_study/names.tcl

# Annotate the wires ahead of the constraints, whose port budgets follow the clock arrivals
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Report the worst path of the ten worst endpoints
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full -fields {fanout} \
  -digits 3 > $::env(PATHS_REPORT)
puts "wrote $::env(PATHS_REPORT)"
