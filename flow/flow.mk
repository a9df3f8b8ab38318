# Flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/tdec
FLOW_VARIANT ?= main
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tdec/$(FLOW_VARIANT)
THREADS ?= 8

# The stock flow runs the steps named in one call in order (-j1): it would otherwise take the caller's
# job slots and start them together, and the second would read what the first has not written yet.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	$(if $(FLOW_VERILOG),VERILOG_FILES="$(FLOW_VERILOG)")

# Each stage runs again only when the content of its inputs changes (flow/scripts/stamped.sh): its own
# settings, scripts and thread count, and the stamp of the stage before it. The stock flow's own rules go
# by dates. The stamping script also writes the SHA-256 of each stage's outputs.
STAMPED = bash flow/scripts/stamped.sh
STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Threads of each stage of the signed-off line. Placement and routing can give another result with
# another count, so a rebuild runs each stage with the count that made the signed-off databases.
SYNTH_THREADS = 7
FLOORPLAN_THREADS = 7
PLACE_THREADS = 7
CTS_THREADS = 8
ROUTE_THREADS = 12
FINAL_THREADS = 12
CLOSING_THREADS = 10
CLOSING2_THREADS = 10
KIT_THREADS = 6

synth: override THREADS = $(SYNTH_THREADS)
floorplan: override THREADS = $(FLOORPLAN_THREADS)
place: override THREADS = $(PLACE_THREADS)
cts: override THREADS = $(CTS_THREADS)
route: override THREADS = $(ROUTE_THREADS)
final: override THREADS = $(FINAL_THREADS)
eco-closing eco-closing-run: override THREADS = $(CLOSING_THREADS)
eco-closing2 eco-closing2-run: override THREADS = $(CLOSING2_THREADS)
eco-kit eco-kit-run eco-kit2 eco-kit2-run: override THREADS = $(KIT_THREADS)
antenna-fix-closing2: override THREADS = $(CLOSING2_THREADS)
antenna-fix-kit2: override THREADS = $(KIT_THREADS)

# Outputs of each stage, whose digests are recorded. The first of each list tells whether the stage has run.
FINAL_OUTPUTS = 6_final.gds 6_final.odb 6_final.v 6_final.def
VARIANT_OUTPUTS = $(subst $(space),$(comma),$(addprefix $(FLOW_WORK)/results/ihp-sg13g2/tdec/$(1)/,$(FINAL_OUTPUTS)))
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: synth floorplan place cts route final

# Synthesis reads only the RTL files of design.json, in their order, so a change to its bench settings
# leaves the layout's stamps alone
SYNTH_RTL = $(RTL_FILES)
RTL_ORDER = rtl_order=$(subst $(space),$(comma),$(RTL_FILES))

synth:
	$(STAMPED) $(FLOW_VARIANT)/synth $(FLOW_RESULTS)/1_synth.odb,$(FLOW_RESULTS)/1_2_yosys.v threads=$(THREADS) $(RTL_ORDER) \
		$(SYNTH_RTL) constraints/flow.sdc constraints/func.sdc flow/config.mk flow/stages/synth.mk -- \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(if $(filter main,$(FLOW_VARIANT)),cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/synth.v)

floorplan: synth
	$(STAMPED) $(FLOW_VARIANT)/floorplan $(FLOW_RESULTS)/2_floorplan.odb threads=$(THREADS) \
		$(STAMPS)/synth flow/stages/floorplan.mk flow/scripts/make_tracks.tcl flow/scripts/scan_replace.tcl \
		flow/scripts/macro_place.tcl flow/scripts/pin_place.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl -- \
		$(ORFS) do-floorplan

place: floorplan
	$(STAMPED) $(FLOW_VARIANT)/place $(FLOW_RESULTS)/3_place.odb threads=$(THREADS) \
		$(STAMPS)/floorplan flow/stages/place.mk flow/scripts/layer_rc.tcl flow/scripts/zone_density.tcl \
		flow/scripts/scan_stitch.tcl flow/scripts/detail_place_pre.tcl flow/scripts/port_buffers.tcl flow/scripts/reset_tree.tcl \
		flow/scripts/supplies.tcl flow/scripts/check_place.tcl -- \
		$(ORFS) do-place
	cp -p $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/placed.odb

$(FLOW_WORK)/placed.odb: place

cts: place
	$(STAMPED) $(FLOW_VARIANT)/cts $(FLOW_RESULTS)/4_cts.odb threads=$(THREADS) \
		$(STAMPS)/place flow/stages/cts.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
		flow/scripts/memory_clock.tcl flow/scripts/clock_fanout.tcl -- \
		$(ORFS) do-cts

route: cts
	$(STAMPED) $(FLOW_VARIANT)/route $(FLOW_RESULTS)/5_route.odb threads=$(THREADS) \
		$(STAMPS)/cts flow/stages/route.mk flow/scripts/fastroute.tcl flow/scripts/route_pre.tcl flow/scripts/route_post.tcl \
		flow/scripts/macro_diodes.tcl flow/scripts/supplies.tcl -- \
		$(ORFS) do-route

final: route
	$(STAMPED) $(FLOW_VARIANT)/final $(call VARIANT_OUTPUTS,$(FLOW_VARIANT)) threads=$(THREADS) \
		$(STAMPS)/route flow/scripts/final_report_post.tcl -- \
		$(ORFS) do-finish do-gds

# Closing ECO on the flow's routed database, timed with the sign-off's own extraction of it, as the
# variant "closing", which the sign-off judges
CLOSING_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/closing
CLOSING_RC = build/signoff/$(FLOW_VARIANT)_rc

.PHONY: eco-closing eco-closing-run
eco-closing: final
	$(STAMPED) $(FLOW_VARIANT)/closing $(call VARIANT_OUTPUTS,closing) threads=$(THREADS) \
		$(STAMPS)/final flow/scripts/eco_close.tcl flow/scripts/eco_common.tcl flow/scripts/macro_diodes.tcl flow/scripts/port_buffers.tcl flow/scripts/memory_retap.tcl \
		constraints/flow.sdc constraints/func.sdc constraints/shift.sdc -- \
		$(MAKE) --no-print-directory eco-closing-run

eco-closing-run:
	$(SIGNOFF) run signoff/tdec.toml -D variant=$(FLOW_VARIANT) --only parasitics --out $(CLOSING_RC)
	TDEC_ECO_BASE=$(FLOW_RESULTS) TDEC_ECO_PARASITICS=$(CLOSING_RC)/parasitics TDEC_ECO_SDC=constraints/flow.sdc TDEC_ECO_RETAP=1 \
		$(ORFS) FLOW_VARIANT=closing run RUN_SCRIPT=flow/scripts/eco_close.tcl RUN_LOG_NAME_STEM=6_0_eco_close
	$(ORFS) FLOW_VARIANT=closing SKIP_REPORT_METRICS=1 do-6_report do-gds

# Second pass of the closing ECO on the routed database of the first, timed with the sign-off's
# extraction of that database, as the variant "closing2", which the sign-off judges
CLOSING2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/closing2
CLOSING2_RC = build/signoff/closing_rc

.PHONY: eco-closing2 eco-closing2-run
eco-closing2: eco-closing
	$(STAMPED) $(FLOW_VARIANT)/closing2 $(call VARIANT_OUTPUTS,closing2) threads=$(THREADS) \
		$(STAMPS)/closing flow/scripts/eco_finish.tcl flow/scripts/eco_common.tcl flow/scripts/macro_diodes.tcl flow/scripts/eco_repair.tcl \
		constraints/flow.sdc constraints/func.sdc constraints/shift.sdc -- \
		$(MAKE) --no-print-directory eco-closing2-run

eco-closing2-run:
	rm -f $(CLOSING2_RESULTS)/6_1_fill.odb
	$(SIGNOFF) run signoff/tdec.toml -D variant=closing --only parasitics --out $(CLOSING2_RC)
	TDEC_ECO_BASE=$(CLOSING_RESULTS) TDEC_ECO_PARASITICS=$(CLOSING2_RC)/parasitics TDEC_ECO_SDC=constraints/flow.sdc \
		$(ORFS) FLOW_VARIANT=closing2 run RUN_SCRIPT=flow/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish
	$(ORFS) FLOW_VARIANT=closing2 SKIP_REPORT_METRICS=1 do-6_report do-gds

# Earlier line: two ECO stages on route-1 (variant "base", placed before the stage settings above), as
# the variants "closed" and "closed2". They read the base variant's results as they stand.
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/base

# Kit update after freeze, derived from the installed kit
KIT = build/kit

.PHONY: kit
kit:
	$(PYTHON) flow/scripts/kit_update.py --flow-home $(FLOW_HOME) --out $(KIT)

# Timing ECO on the routed database, as the variant "closed"
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/closed

.PHONY: eco-timing eco-close eco-timing-run eco-close-run
eco-timing:
	$(STAMPED) closed $(ECO_RESULTS)/6_final.gds \
		flow/scripts/eco_timing.tcl constraints/func.sdc flow/config.mk $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.spef -- \
		$(MAKE) --no-print-directory eco-timing-run

eco-timing-run:
	TDEC_ECO_BASE=$(BASE_RESULTS) TDEC_ECO_SDC=constraints/func.sdc \
		$(ORFS) FLOW_VARIANT=closed run RUN_SCRIPT=flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing
	$(ORFS) FLOW_VARIANT=closed do-6_report do-gds

# Closing ECO on the variant "closed", timed with the sign-off's own extraction of it, as the variant "closed2"
CLOSE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/closed2
CLOSE_RC = build/signoff/closed_rc

eco-close: eco-timing
	$(STAMPED) closed2 $(CLOSE_RESULTS)/6_final.gds \
		flow/scripts/eco_close.tcl flow/scripts/eco_common.tcl flow/scripts/macro_diodes.tcl flow/scripts/port_buffers.tcl constraints/flow.sdc constraints/func.sdc flow/config.mk $(ECO_RESULTS)/6_final.odb -- \
		$(MAKE) --no-print-directory eco-close-run

eco-close-run:
	$(SIGNOFF) run signoff/tdec.toml -D variant=closed --only parasitics --out $(CLOSE_RC)
	TDEC_ECO_BASE=$(ECO_RESULTS) TDEC_ECO_PARASITICS=$(CLOSE_RC)/parasitics TDEC_ECO_SDC=constraints/flow.sdc \
		$(ORFS) FLOW_VARIANT=closed2 run RUN_SCRIPT=flow/scripts/eco_close.tcl RUN_LOG_NAME_STEM=6_0_eco_close
	$(ORFS) FLOW_VARIANT=closed2 SKIP_REPORT_METRICS=1 do-6_report do-gds

# Routed picture for runs/, reduced from the flow's final routing picture: runs/routed.png of the base
# (FINAL_VARIANT), runs/routed_kit2.png of the released design with PICTURE_VARIANT=kit2
PICTURE_VARIANT ?= $(FINAL_VARIANT)
PICTURE ?= runs/routed$(if $(filter $(FINAL_VARIANT),$(PICTURE_VARIANT)),,_$(PICTURE_VARIANT)).png
.PHONY: routed-picture
routed-picture:
	convert $(FLOW_WORK)/reports/ihp-sg13g2/tdec/$(PICTURE_VARIANT)/final_routing.webp.png -resize 1600x -colors 128 $(PICTURE)

# Kit-update ECO on a routed variant (KIT_BASE), timed with the sign-off's extraction under the updated kit,
# as the variant "kit"
KIT_BASE ?= closing2
KIT_BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/$(KIT_BASE)
KIT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/kit
KIT_RC = build/signoff/kit_rc
KIT_RULES = $(KIT)/slow_1p08V_125C.rules $(KIT)/fast_1p32V_m40C.rules $(KIT)/typ_1p20V_25C.rules

.PHONY: eco-kit eco-kit-run kit-check
eco-kit: kit $(if $(filter closing2,$(KIT_BASE)),antenna-fix-closing2)
	$(STAMPED) eco_kit $(call VARIANT_OUTPUTS,kit) threads=$(THREADS) \
		flow/scripts/eco_kit.tcl flow/scripts/eco_common.tcl flow/scripts/macro_diodes.tcl flow/scripts/eco_repair.tcl flow/scripts/kit_check.tcl signoff/tdec_eco.toml \
		constraints/flow.sdc constraints/func.sdc flow/config.mk $(KIT_BASE_RESULTS)/6_final.odb \
		$(KIT)/barred_cells.txt $(KIT_RULES) -- \
		$(MAKE) --no-print-directory eco-kit-run

# The flow's run target pipes the session through tee, so a failed session shows as a missing database
eco-kit-run:
	rm -f $(KIT_RESULTS)/6_1_fill.odb
	mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run signoff/tdec_eco.toml -D variant=$(KIT_BASE) --only parasitics -j $(THREADS) --out $(KIT_RC)
	TDEC_ECO_BASE=$(KIT_BASE_RESULTS) TDEC_ECO_PARASITICS=$(KIT_RC)/parasitics TDEC_ECO_SDC=constraints/flow.sdc \
	TDEC_KIT_BARRED=$(KIT)/barred_cells.txt TDEC_KIT_RULES=$(KIT) TDEC_KIT_CAP_SCALE=1.12 \
		$(ORFS) FLOW_VARIANT=kit run RUN_SCRIPT=flow/scripts/eco_kit.tcl RUN_LOG_NAME_STEM=6_0_eco_kit
	$(ORFS) FLOW_VARIANT=kit SKIP_REPORT_METRICS=1 RCX_RULES=$(abspath $(KIT)/typ_1p20V_25C.rules) do-6_report do-gds
	$(MAKE) --no-print-directory kit-check eco-check BASE=$(KIT_BASE_RESULTS)/6_final.odb KIT_FINAL=kit

# Second pass of the kit-update ECO on its routed result, timed with the sign-off's extraction of it,
# as the variant "kit2", which signoff/tdec_eco.toml judges
KIT2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/kit2
KIT2_RC = build/signoff/kit2_rc

.PHONY: eco-kit2 eco-kit2-run
eco-kit2: eco-kit
	$(STAMPED) eco_kit2 $(call VARIANT_OUTPUTS,kit2) threads=$(THREADS) \
		$(FLOW_WORK)/stamps/eco_kit flow/scripts/eco_kit_finish.tcl flow/scripts/eco_common.tcl flow/scripts/macro_diodes.tcl flow/scripts/eco_repair.tcl \
		signoff/tdec_eco.toml constraints/flow.sdc constraints/func.sdc constraints/shift.sdc flow/config.mk \
		$(KIT)/barred_cells.txt $(KIT_RULES) -- \
		$(MAKE) --no-print-directory eco-kit2-run

eco-kit2-run:
	rm -f $(KIT2_RESULTS)/6_1_fill.odb
	mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run signoff/tdec_eco.toml -D variant=kit --only parasitics -j $(THREADS) --out $(KIT2_RC)
	TDEC_ECO_BASE=$(KIT_RESULTS) TDEC_ECO_PARASITICS=$(KIT2_RC)/parasitics TDEC_ECO_SDC=constraints/flow.sdc \
	TDEC_KIT_BARRED=$(KIT)/barred_cells.txt \
		$(ORFS) FLOW_VARIANT=kit2 run RUN_SCRIPT=flow/scripts/eco_kit_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_kit_finish
	$(ORFS) FLOW_VARIANT=kit2 SKIP_REPORT_METRICS=1 RCX_RULES=$(abspath $(KIT)/typ_1p20V_25C.rules) do-6_report do-gds
	$(MAKE) --no-print-directory kit-check eco-check BASE=$(KIT_BASE_RESULTS)/6_final.odb KIT_FINAL=kit2

# Strict antenna check of each ECO variant that the sign-off judges, after the stage that wrote it,
# with a diode beside each gate that it finds over a limit (flow/scripts/antenna_fix.sh): OpenROAD's
# check_antennas, on which the ECO's antenna rounds run, counts a net's driver for every layer. The step
# starts from the ECO stage's recorded outputs, edits the variant in place and records its own digests;
# the kit ECO starts from closing2 after this step.
ANTENNA_FIX_INPUTS = flow/scripts/antenna_fix.sh flow/scripts/antenna_fix.tcl flow/scripts/eco_common.tcl \
	flow/scripts/macro_diodes.tcl tests/antenna/antenna_check.py $(ANTENNA_DECK) constraints/flow.sdc

.PHONY: antenna-fix-closing2 antenna-fix-kit2
antenna-fix-closing2: eco-closing2
	$(STAMPED) $(FLOW_VARIANT)/closing2_antenna $(call VARIANT_OUTPUTS,closing2) threads=$(THREADS) \
		$(STAMPS)/closing2 $(ANTENNA_FIX_INPUTS) -- \
		env ORFS="$(ORFS)" bash flow/scripts/antenna_fix.sh closing2 $(FLOW_VARIANT)/closing2

antenna-fix-kit2: eco-kit2
	$(STAMPED) eco_kit2_antenna $(call VARIANT_OUTPUTS,kit2) threads=$(THREADS) \
		$(FLOW_WORK)/stamps/eco_kit2 $(ANTENNA_FIX_INPUTS) $(KIT)/typ_1p20V_25C.rules -- \
		env ORFS="$(ORFS)" bash flow/scripts/antenna_fix.sh kit2 eco_kit2 $(KIT)/typ_1p20V_25C.rules

# Own checks of a kit ECO variant (KIT_FINAL) against the base
KIT_FINAL ?= kit2

kit-check:
	KIT_CHECK_ODB=$(FLOW_WORK)/results/ihp-sg13g2/tdec/$(KIT_FINAL)/6_final.odb KIT_CHECK_BASE=$(KIT_BASE_RESULTS)/6_final.odb \
		openroad -no_splash -no_init -threads 1 -exit flow/scripts/kit_check.tcl

# Digests of every stage's outputs in the build folder, against those of the signed-off line in
# runs/stage_digests.sha256 (written by make stage-digests). A GDS carries its write date, so one that
# differs is compared again by KLayout's strmcmp.
STAGE_DIGESTS = runs/stage_digests.sha256
STAGE_OUTPUTS = $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb) \
	$(foreach variant,$(FLOW_VARIANT) closing closing2 kit kit2,$(addprefix $(FLOW_WORK)/results/ihp-sg13g2/tdec/$(variant)/,$(FINAL_OUTPUTS)))

.PHONY: stage-digests rebuild-compare
stage-digests:
	{ echo "# SHA-256 of each stage's outputs of the signed-off line, written by make stage-digests"; \
	  sha256sum $(STAGE_OUTPUTS); } > $(STAGE_DIGESTS)

rebuild-compare:
	bash flow/scripts/compare_digests.sh $(STAGE_DIGESTS)
