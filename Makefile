# Jellyfish-TDEC build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tdec.toml

.PHONY: all model cases unit bench bench-mutants early signoff signoff-base signoff-eco signoff-base-run signoff-eco-run lock ci floorplan-check clean
.PHONY: early-end closing-touched scan-shift four-state targets-check worst-paths handoff handoff-check eco-check cap-study chip-feed proofs
.PHONY: antenna-check antenna-cases

all: bench

# Reference model and vectors
model:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# Unit testbenches
unit:
	@for runner in tests/unit/run_*.sh; do echo "== $$runner"; bash $$runner || exit 1; done

# Sign-off groups used while working
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

early: build/tdec/placed.odb
	$(SIGNOFF) run $(CONFIG) --early build/tdec/placed.odb --out build/signoff/early

-include flow/flow.mk

# Checks of every landing
ci: model antenna-cases bench-mutants place early floorplan-check

bench-mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench

# Block after an early end of the re-estimation sweep, under the gaps of ten seeds
early-end:
	bash tests/early_end/run.sh

# Equivalence proofs of the mutants that the bench leaves alive
proofs:
	bash tests/formal/run.sh

floorplan-check:
	$(PYTHON) tests/floorplan_check.py build/tdec/placed.odb $(FLOW_RESULTS)/2_floorplan.odb

# Full sign-off from a clean checkout, then the own checks even if it fails. The signed-off layout is
# the variant "closing2": the flow's routed database after both passes of the closing ECO. The kit
# update's ECO (variants "kit" and "kit2", signed off as tdec_eco) starts from it. The base's sign-off
# runs beside the kit ECO, and each part writes its status, so that one that fails does not stop the
# other.
ECO_CONFIG := signoff/tdec_eco.toml
SIGNOFF_STATUS = build/signoff/status

# Hold apart the sign-off runs that make signoff can start together, the kit ECO's extractions included:
# tdec_eco alone peaked at 40 GB of the machine's 47, and two at once were stopped by the out-of-memory killer.
SIGNOFF_ONE_AT_A_TIME = flock $(SIGNOFF_STATUS)/run.lock

signoff:
	@mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/base $(SIGNOFF_STATUS)/eco
	-$(MAKE) --no-print-directory -j2 signoff-base signoff-eco
	@status=0; for part in base eco; do \
	  if [ -f $(SIGNOFF_STATUS)/$$part ]; then s=$$(cat $(SIGNOFF_STATUS)/$$part); else s=missing; fi; \
	  echo "make signoff: $$part $$s"; [ "$$s" = 0 ] || status=1; done; exit $$status

# A sign-off part runs again only when the content of what it judges changes (flow/scripts/stamped.sh):
# every committed file but the records (runs/, which --record writes), the documents (doc/) and the
# README; the databases, GDS and netlist that its configuration names; and, for the kit line, the updated
# kit. The stamp is written only when the sign-off ends PASS or OPEN and every own check passes, so a
# part that failed or was stopped always runs again, and a restarted make signoff keeps a finished part.
SIGNOFF_SOURCES = $(shell git ls-files -- . ':!runs' ':!doc' ':!README.md')
# Jobs of each sign-off run: 8 where the two parts run beside the kit ECO; a part that runs alone may
# take more, since the count changes no figure
SIGNOFF_JOBS ?= 8
TDEC_RESULTS = build/tdec/results/ihp-sg13g2/tdec

signoff-base: antenna-fix-closing2
	mkdir -p $(SIGNOFF_STATUS); status=0; \
	$(STAMPED) signoff/base build/signoff/tdec/report.json $(SIGNOFF_SOURCES) \
		$(TDEC_RESULTS)/closing2/6_final.odb $(TDEC_RESULTS)/closing2/6_final.gds $(TDEC_RESULTS)/main/1_2_yosys.v -- \
		$(MAKE) --no-print-directory signoff-base-run || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/base

signoff-base-run:
	status=0; $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory scan-shift four-state targets-check proofs closing-touched antenna-check || status=1; \
	exit $$status

signoff-eco: antenna-fix-kit2
	mkdir -p $(SIGNOFF_STATUS); status=0; \
	$(STAMPED) signoff/eco build/signoff/tdec_eco/report.json $(SIGNOFF_SOURCES) \
		$(TDEC_RESULTS)/kit2/6_final.odb $(TDEC_RESULTS)/kit2/6_final.gds $(TDEC_RESULTS)/closing2/6_final.odb \
		$(TDEC_RESULTS)/main/1_2_yosys.v $(KIT)/sg13g2_tech.lef $(KIT_RULES) -- \
		$(MAKE) --no-print-directory signoff-eco-run || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/eco

signoff-eco-run:
	status=0; $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(ECO_CONFIG) -D variant=kit2 -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory kit-check eco-check BASE=$(KIT_BASE_RESULTS)/6_final.odb KIT_FINAL=kit2 || status=1; \
	SCAN_SHIFT_BUILD=build/scan_shift_kit2 $(MAKE) --no-print-directory scan-shift \
		FINAL_DB=build/tdec/results/ihp-sg13g2/tdec/kit2/6_final.odb || status=1; \
	$(MAKE) --no-print-directory antenna-check FINAL_VARIANT=kit2 || status=1; \
	exit $$status

# Own checks of the final design
FINAL_VARIANT ?= closing2
FINAL_RESULTS = build/tdec/results/ihp-sg13g2/tdec/$(FINAL_VARIANT)
FINAL_DB ?= $(FINAL_RESULTS)/6_final.odb
SIGNOFF_RC ?= build/signoff/tdec/parasitics

scan-shift:
	bash tests/scan_shift/run.sh $(FINAL_DB)

four-state:
	bash tests/four_state/run.sh $(FLOW_RESULTS)/1_2_yosys.v

worst-paths:
	$(PYTHON) tests/worst_paths/summary.py $(FINAL_DB) $(SIGNOFF_RC) build/worst_paths/$(FINAL_VARIANT)

# Antenna ratios of the final GDS, the macros' own metal and gates included, by a strict copy of the
# kit's antenna deck that counts a driver or diode only from the layer that joins it; the sign-off's
# antenna check reads the macros' abstracts and its DRC counts a diffusion for every layer (pending list)
ANTENNA_THREADS ?= 4

ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

# It runs again only when the GDS, the database, the script or the kit's deck changes, and keeps its
# stamp only when it passes
antenna-check:
	$(STAMPED) antenna/$(FINAL_VARIANT) build/antenna/$(FINAL_VARIANT)/antenna.lyrdb \
		tests/antenna/antenna_check.py $(ANTENNA_DECK) $(FINAL_RESULTS)/6_final.gds $(FINAL_DB) -- \
		$(PYTHON) tests/antenna/antenna_check.py --gds $(FINAL_RESULTS)/6_final.gds --top tdec --odb $(FINAL_DB) \
		--out build/antenna/$(FINAL_VARIANT) --threads $(ANTENNA_THREADS)

# The same check on three small layouts: a gate under a large Metal1 plate, with a diode on that Metal1,
# and with the diode joined only through Metal2; the first and last must fail
antenna-cases:
	$(PYTHON) tests/antenna/antenna_check.py --cases --out build/antenna/cases --threads 2

targets-check:
	$(PYTHON) tests/targets_check.py --parasitics $(SIGNOFF_RC) --floorplan $(FLOW_RESULTS)/2_floorplan.odb $(FINAL_DB)

# Kit update ECO against its signed-off base, beside signoff/tdec_eco.toml
BASE ?= build/tdec/results/ihp-sg13g2/tdec/closing2/6_final.odb
ECO ?= build/tdec/results/ihp-sg13g2/tdec/$(KIT_FINAL)/6_final.odb

# The touched instances go beside the sign-off report of the ECO's database, where the hand-off takes them.
# They stand outside the sign-off's folder, which the sign-off empties and refuses to run in while it holds
# a file of another writer.
TOUCHED_DIR = build/signoff
ECO_TOUCHED ?= $(TOUCHED_DIR)/touched_$(KIT_FINAL).csv

eco-check:
	$(PYTHON) tests/eco_check.py --base $(BASE) --eco $(ECO) --barred $(KIT)/barred_cells.txt --touched $(ECO_TOUCHED)

# Instances that the closing ECO touched in the signed-off base, against the flow's final database, beside
# the base's sign-off report. The closing ECO is outside the kit update, so its barred cells and share are
# not judged.
CLOSING_TOUCHED = $(TOUCHED_DIR)/touched_closing2.csv

closing-touched:
	$(PYTHON) tests/eco_check.py --lists-only --base $(FLOW_RESULTS)/6_final.odb \
		--eco build/tdec/results/ihp-sg13g2/tdec/closing2/6_final.odb --touched $(CLOSING_TOUCHED)

# Timing of a routed database with the kit's and the updated wire capacitance
STUDY_DB ?= $(FINAL_DB)

cap-study:
	bash tests/cap_study/run.sh $(STUDY_DB) slow fast

# Hand-off views of the released design, the kit update's ECO (KIT_FINAL), one corner a session.
# The views only read the database, so building it is left to the flow targets.
HANDOFF_VARIANT ?= $(KIT_FINAL)
HANDOFF_RESULTS = build/tdec/results/ihp-sg13g2/tdec/$(HANDOFF_VARIANT)
HANDOFF_DB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF = build/tdec/handoff/$(HANDOFF_VARIANT)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
# The kit-update ECO (variants kit and kit2) is extracted with the updated kit's rules of each corner, which
# carry the corner's capacitance spread already, as signoff/tdec_eco.toml reads them; every other
# variant with the kit's nominal rules and the sign-off's scale of each corner.
ifneq ($(filter kit kit2,$(HANDOFF_VARIANT)),)
RCX_RULES_slow ?= $(KIT)/slow_1p08V_125C.rules
RCX_RULES_typical ?= $(KIT)/typ_1p20V_25C.rules
RCX_RULES_fast ?= $(KIT)/fast_1p32V_m40C.rules
RCX_SCALE_slow ?= 1
RCX_SCALE_typical ?= 1
RCX_SCALE_fast ?= 1
HANDOFF_SIGNOFF ?= build/signoff/tdec_eco
endif
RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RCX_RULES_slow ?= $(RCX_RULES)
RCX_RULES_typical ?= $(RCX_RULES)
RCX_RULES_fast ?= $(RCX_RULES)
RCX_SCALE_slow ?= 1.12
RCX_SCALE_typical ?= 1
RCX_SCALE_fast ?= 0.88
HANDOFF_CELLS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_RUN = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_CELLS=$(HANDOFF_CELLS) \
	openroad -no_splash -exit -threads 1 flow/handoff.tcl

# The hand-off carries the sign-off report of the handed-off database (tdec_signoff.json). An ECO variant
# also hands over the instances that it touched, as make eco-check wrote them, and, for its base, the
# sign-off report of closing2 and the instances that the closing ECO touched there, as make closing-touched
# wrote them.
BASE_SIGNOFF = build/signoff/tdec
HANDOFF_REPORT = $(HANDOFF)/tdec_signoff.json
HANDOFF_TOUCHED = $(if $(filter kit kit2,$(HANDOFF_VARIANT)),$(HANDOFF)/tdec_touched.csv)
HANDOFF_CLOSING_TOUCHED = $(if $(HANDOFF_TOUCHED),$(HANDOFF)/tdec_touched_closing2.csv)
HANDOFF_BASE_REPORT = $(if $(HANDOFF_TOUCHED),$(HANDOFF)/tdec_signoff_closing2.json)

handoff: $(HANDOFF)/tdec.gds $(HANDOFF)/tdec.lef $(HANDOFF)/tdec.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tdec_$(corner).spef $(HANDOFF)/tdec_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/tdec_$(mode).sdc) $(HANDOFF_REPORT) \
	$(HANDOFF_TOUCHED) $(HANDOFF_CLOSING_TOUCHED) $(HANDOFF_BASE_REPORT)
	@echo "Hand-off views of $(HANDOFF_VARIANT) in $(HANDOFF)"

$(HANDOFF_DB) $(HANDOFF_RESULTS)/6_final.gds:
	@echo "$@ is missing: build the variant $(HANDOFF_VARIANT) first" >&2; exit 1

# The sign-off reports are copied as the last sign-off run wrote them; make handoff-check compares the
# database digest that each names with the database in the build
HANDOFF_SIGNOFF ?= $(BASE_SIGNOFF)

$(sort $(HANDOFF_SIGNOFF)/report.json $(BASE_SIGNOFF)/report.json):
	@echo "$@ is missing: run the sign-off of $(HANDOFF_VARIANT) first (make signoff)" >&2; exit 1

$(HANDOFF_REPORT): $(HANDOFF_SIGNOFF)/report.json
	mkdir -p $(HANDOFF)
	cp $< $@

ifneq ($(HANDOFF_TOUCHED),)
$(TOUCHED_DIR)/touched_$(HANDOFF_VARIANT).csv:
	@echo "$@ is missing: run make eco-check KIT_FINAL=$(HANDOFF_VARIANT) first" >&2; exit 1

$(HANDOFF_TOUCHED): $(TOUCHED_DIR)/touched_$(HANDOFF_VARIANT).csv
	mkdir -p $(HANDOFF)
	cp $< $@

$(CLOSING_TOUCHED):
	@echo "$@ is missing: run make closing-touched first" >&2; exit 1

$(HANDOFF_CLOSING_TOUCHED): $(CLOSING_TOUCHED)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_BASE_REPORT): $(BASE_SIGNOFF)/report.json
	mkdir -p $(HANDOFF)
	cp $< $@
endif

$(HANDOFF)/tdec.gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/tdec.lef: $(HANDOFF_DB) flow/handoff.tcl
	mkdir -p $(HANDOFF)/logs
	HANDOFF_VIEW=layout $(HANDOFF_RUN) > $(HANDOFF)/logs/layout.log 2>&1 && test -s $@ || { tail $(HANDOFF)/logs/layout.log; exit 1; }

$(HANDOFF)/tdec.v: $(HANDOFF)/tdec.lef

.SECONDEXPANSION:
$(HANDOFF)/tdec_%.spef: $(HANDOFF_DB) $$(RCX_RULES_$$*)
	mkdir -p $(HANDOFF)/logs
	HANDOFF_VIEW=extract HANDOFF_CORNER=$* HANDOFF_RULES=$(RCX_RULES_$*) HANDOFF_SCALE=$(RCX_SCALE_$*) \
		$(HANDOFF_RUN) > $(HANDOFF)/logs/extract_$*.log 2>&1 && test -s $@ || { tail $(HANDOFF)/logs/extract_$*.log; exit 1; }

$(HANDOFF)/tdec_%.lib: $(HANDOFF)/tdec_%.spef flow/handoff.tcl constraints/func.sdc
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$* \
		$(HANDOFF_RUN) > $(HANDOFF)/logs/liberty_$*.log 2>&1 && test -s $@ || { tail $(HANDOFF)/logs/liberty_$*.log; exit 1; }

$(HANDOFF)/tdec_%.sdc: $(HANDOFF)/tdec_slow.spef flow/handoff.tcl constraints/%.sdc
	HANDOFF_VIEW=sdc HANDOFF_CORNER=slow HANDOFF_MODE=$* \
		$(HANDOFF_RUN) > $(HANDOFF)/logs/sdc_$*.log 2>&1 && test -s $@ || { tail $(HANDOFF)/logs/sdc_$*.log; exit 1; }

# Hand-off views against the sign-off run's own timing, and each handed-off sign-off report against the
# database that it names
handoff-check:
	$(PYTHON) tests/handoff_check.py --views $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) --cells $(HANDOFF_CELLS) \
		--report $(HANDOFF_REPORT)=$(HANDOFF_DB) \
		$(if $(HANDOFF_TOUCHED),--touched $(HANDOFF_TOUCHED) --report $(HANDOFF_BASE_REPORT)=$(BASE)) \
		$(if $(HANDOFF_TOUCHED),--touched $(HANDOFF_CLOSING_TOUCHED))

# Feed points of the chip's TopMetal2 straps on the released database, for the sign-off's ir check
CHIP_FEED_PITCH ?= 150
CHIP_FEED_WIDTH ?= 10
CHIP_FEED_OFFSET ?=
CHIP_FEED_DB ?= build/tdec/results/ihp-sg13g2/tdec/$(KIT_FINAL)/6_final.odb
CHIP_FEED ?= signoff/chip_feed.toml

chip-feed:
	@test -f $(CHIP_FEED_DB) || { echo "$(CHIP_FEED_DB) is missing: build the variant $(KIT_FINAL) first" >&2; exit 1; }
	rm -f $(CHIP_FEED)
	CHIP_FEED_ODB=$(CHIP_FEED_DB) CHIP_FEED_PITCH=$(CHIP_FEED_PITCH) CHIP_FEED_WIDTH=$(CHIP_FEED_WIDTH) \
		CHIP_FEED_OFFSET=$(CHIP_FEED_OFFSET) CHIP_FEED_OUT=$(CHIP_FEED) \
		CHIP_FEED_COMMAND="make chip-feed CHIP_FEED_PITCH=$(CHIP_FEED_PITCH) CHIP_FEED_WIDTH=$(CHIP_FEED_WIDTH)$(if $(CHIP_FEED_OFFSET), CHIP_FEED_OFFSET=$(CHIP_FEED_OFFSET))" \
		openroad -no_splash -no_init -threads 1 -exit flow/scripts/chip_feed.tcl
	@test -s $(CHIP_FEED) || { echo "chip-feed: $(CHIP_FEED) was not written" >&2; exit 1; }

clean:
	rm -rf build/tdec build/signoff
