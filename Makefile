# Jellyfish-TDEC build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tdec.toml

.PHONY: all model cases unit bench bench-mutants early signoff lock ci floorplan-check clean
.PHONY: scan-shift four-state targets-check worst-paths handoff handoff-check eco-check cap-study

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
ci: model bench-mutants place early floorplan-check

bench-mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench

floorplan-check:
	$(PYTHON) tests/floorplan_check.py build/tdec/placed.odb $(FLOW_RESULTS)/2_floorplan.odb

# Full sign-off from a clean checkout, then the own checks even if it fails. The signed-off layout is
# the variant "closing2": the flow's routed database after both passes of the closing ECO.
signoff: eco-closing2
	$(SIGNOFF) run $(CONFIG) -j 8 --record; status=$$?; \
	$(MAKE) --no-print-directory scan-shift four-state targets-check || status=1; \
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

targets-check:
	$(PYTHON) tests/targets_check.py --parasitics $(SIGNOFF_RC) --floorplan $(FLOW_RESULTS)/2_floorplan.odb $(FINAL_DB)

# Kit update ECO against its signed-off base, beside signoff/tdec_eco.toml
BASE ?= build/tdec/results/ihp-sg13g2/tdec/closing2/6_final.odb
ECO ?= build/tdec/results/ihp-sg13g2/tdec/kit/6_final.odb

eco-check:
	$(PYTHON) tests/eco_check.py --base $(BASE) --eco $(ECO) --barred $(KIT)/barred_cells.txt

# Timing of a routed database with the kit's and the updated wire capacitance
STUDY_DB ?= $(FINAL_DB)

cap-study:
	bash tests/cap_study/run.sh $(STUDY_DB) slow fast

# Hand-off views of the final database, one corner a session
# The views only read the database, so building it is left to the flow targets.
HANDOFF = build/tdec/handoff/$(FINAL_VARIANT)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RCX_SCALE_slow ?= 1.12
RCX_SCALE_typical ?= 1
RCX_SCALE_fast ?= 0.88
HANDOFF_CELLS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_RUN = HANDOFF_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_CELLS=$(HANDOFF_CELLS) \
	openroad -no_splash -exit -threads 1 flow/handoff.tcl

handoff: $(HANDOFF)/tdec.gds $(HANDOFF)/tdec.lef $(HANDOFF)/tdec.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tdec_$(corner).spef $(HANDOFF)/tdec_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/tdec_$(mode).sdc)
	@echo "Hand-off views of $(FINAL_VARIANT) in $(HANDOFF)"

$(FINAL_DB) $(FINAL_RESULTS)/6_final.gds:
	@echo "$@ is missing: build the variant $(FINAL_VARIANT) first" >&2; exit 1

$(HANDOFF)/tdec.gds: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/tdec.lef: $(FINAL_DB) flow/handoff.tcl
	mkdir -p $(HANDOFF)/logs
	HANDOFF_VIEW=layout $(HANDOFF_RUN) > $(HANDOFF)/logs/layout.log 2>&1 && test -s $@ || { tail $(HANDOFF)/logs/layout.log; exit 1; }

$(HANDOFF)/tdec.v: $(HANDOFF)/tdec.lef

$(HANDOFF)/tdec_%.spef: $(FINAL_DB) $(RCX_RULES)
	mkdir -p $(HANDOFF)/logs
	HANDOFF_VIEW=extract HANDOFF_CORNER=$* HANDOFF_RULES=$(RCX_RULES) HANDOFF_SCALE=$(RCX_SCALE_$*) \
		$(HANDOFF_RUN) > $(HANDOFF)/logs/extract_$*.log 2>&1 && test -s $@ || { tail $(HANDOFF)/logs/extract_$*.log; exit 1; }

$(HANDOFF)/tdec_%.lib: $(HANDOFF)/tdec_%.spef flow/handoff.tcl constraints/func.sdc
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$* \
		$(HANDOFF_RUN) > $(HANDOFF)/logs/liberty_$*.log 2>&1 && test -s $@ || { tail $(HANDOFF)/logs/liberty_$*.log; exit 1; }

$(HANDOFF)/tdec_%.sdc: $(HANDOFF)/tdec_slow.spef flow/handoff.tcl constraints/%.sdc
	HANDOFF_VIEW=sdc HANDOFF_CORNER=slow HANDOFF_MODE=$* \
		$(HANDOFF_RUN) > $(HANDOFF)/logs/sdc_$*.log 2>&1 && test -s $@ || { tail $(HANDOFF)/logs/sdc_$*.log; exit 1; }

# Hand-off views against the sign-off run's own timing
HANDOFF_SIGNOFF ?= build/signoff/tdec

handoff-check:
	$(PYTHON) tests/handoff_check.py --views $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) --cells $(HANDOFF_CELLS)

clean:
	rm -rf build/tdec build/signoff
