# Hold ECO at the fast corner alone, timed with the sign-off's extraction
#
# With the slow and the fast corner loaded in one session, the port budgets' mean clock arrival
# at the fast corner takes slow delays, so an input path's hold reads about 0.12 ns better than
# the sign-off's one-corner timing (fft_data[56] to u_ingest/in_data[56]: +0.12 ns in a two-corner
# session, -0.001 ns at sign-off, on the same database and SPEF). This stage loads the fast
# corner only, as the sign-off does, and repairs hold there.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
eco::read_timing $::env(TDEC_ECO_BASE) $::env(TDEC_ECO_SDC) \
  [dict create "" $::env(TDEC_ECO_PARASITICS)/fast_1p32V_m40C.spef]
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 5

eco::snapshot
remove_fillers
global_route -start_incremental

repair_timing -hold -hold_margin 0.03 -verbose
report_worst_slack -min

eco::place_new
eco::strip_touched
eco::route_and_write
