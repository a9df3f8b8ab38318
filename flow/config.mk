# Flow settings of tdec

# Design
export DESIGN_NAME = tdec
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/flow.sdc
export TDEC_SDC = constraints/flow.sdc
export NUM_CORES ?= 8
export OR_SEED ?= 42
export OR_ARGS ?=

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LOAD_ADDITIONAL_FILES = 0

# Corners
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -m slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export DIE_AREA = 0 0 4748.16 1198.26
export CORE_AREA = 7.68 7.56 4740.48 1190.70
export MAKE_TRACKS = flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export TDEC_PIN_GAP = 200
export TDEC_CORE_ZONE = 1300
export POST_MACRO_PLACE_TCL = flow/scripts/pin_place.tcl
export TAPCELL_TCL = flow/scripts/tapcell.tcl
export PDN_TCL = flow/scripts/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/check_place.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.02
export SETUP_SLACK_MARGIN = 0.0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/route_pre.tcl

# Fill
# Fill cells only, after detailed routing, because decap cells break Metal1 spacing to the wires and
# rows filled ahead of routing leave no room for the antenna diodes that repair adds after it.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
