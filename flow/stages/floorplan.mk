# Floorplan settings

export DIE_AREA = 0 0 4748.16 1198.26
export CORE_AREA = 7.68 7.56 4740.48 1190.70
export MAKE_TRACKS = flow/scripts/make_tracks.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export TDEC_PIN_GAP = 200
export TDEC_CORE_ZONE = 1300
export POST_MACRO_PLACE_TCL = flow/scripts/pin_place.tcl
export TAPCELL_TCL = flow/scripts/tapcell.tcl
export PDN_TCL = flow/scripts/pdn.tcl
