# After global routing and its repairs

# Antenna diodes for the gates that the repairs put on nets across an SRAM macro's edge, routed
# incrementally
source flow/scripts/macro_diodes.tcl
global_route -start_incremental
if {[macro_diodes::insert grt_repair] > 0} {
  macro_diodes::legalize
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
