# Placement settings

# Wire RC of every later stage, calibrated against the sign-off extraction at each corner
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl

export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/zone_density.tcl
export TDEC_ZONE_C_DENSITY = 84
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/check_place.tcl
