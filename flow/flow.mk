# Flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/tdec
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tdec/base
FLOW_THREADS ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	$(if $(FLOW_VERILOG),VERILOG_FILES="$(FLOW_VERILOG)")

.PHONY: synth floorplan place cts route final

synth:
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/synth.v

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	cp -p $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/placed.odb

$(FLOW_WORK)/placed.odb: place

cts: place
	$(ORFS) cts
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/cts.odb

route: cts
	$(ORFS) route
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_WORK)/routed.odb

final: route
	$(ORFS) finish
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/final.odb
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/final.gds

# Timing ECO on the routed database, as the variant "closed"
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tdec/closed

.PHONY: eco-timing
eco-timing:
	TDEC_ECO_BASE=$(FLOW_RESULTS) TDEC_ECO_SDC=constraints/func.sdc \
		$(ORFS) FLOW_VARIANT=closed run RUN_SCRIPT=flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing
	$(ORFS) FLOW_VARIANT=closed do-6_report do-gds

# Routed picture for runs/, reduced from the flow's final routing picture
.PHONY: routed-picture
routed-picture:
	convert $(FLOW_WORK)/reports/ihp-sg13g2/tdec/base/final_routing.webp.png -resize 1600x -colors 128 runs/routed.png
