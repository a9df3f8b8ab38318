# Jellyfish-TDEC build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tdec.toml

.PHONY: all model cases unit bench bench-mutants early signoff lock ci floorplan-check clean
.PHONY: scan-shift four-state targets-check handoff eco-check cap-study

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
	$(PYTHON) tests/floorplan_check.py build/tdec/placed.odb

# Full sign-off from a clean checkout, then the own checks even if it fails. The signed-off layout is
# the variant "closed2": the routed database after the two ECO stages.
signoff: eco-close
	$(SIGNOFF) run $(CONFIG) -j 8; status=$$?; \
	$(MAKE) --no-print-directory scan-shift four-state targets-check || status=1; \
	exit $$status

# Own checks of the final design
FINAL_VARIANT ?= closed2
FINAL_RESULTS = build/tdec/results/ihp-sg13g2/tdec/$(FINAL_VARIANT)
FINAL_DB ?= $(FINAL_RESULTS)/6_final.odb

scan-shift:
	bash tests/scan_shift/run.sh $(FINAL_DB)

four-state:
	bash tests/four_state/run.sh $(FLOW_RESULTS)/1_2_yosys.v

targets-check:
	$(PYTHON) tests/targets_check.py --spef $(FINAL_RESULTS)/6_final.spef $(FINAL_DB)

# Kit update ECO against its signed-off base, beside signoff/tdec_eco.toml
BASE ?= build/tdec/results/ihp-sg13g2/tdec/closed2/6_final.odb
ECO ?= build/tdec/results/ihp-sg13g2/tdec/kit/6_final.odb

eco-check:
	$(PYTHON) tests/eco_check.py --base $(BASE) --eco $(ECO) --barred $(KIT)/barred_cells.txt

# Timing of a routed database with the kit's and the updated wire capacitance
STUDY_DB ?= $(FINAL_DB)

cap-study:
	bash tests/cap_study/run.sh $(STUDY_DB) slow fast

# Hand-off views, one corner a session
HANDOFF = build/tdec/handoff
HANDOFF_RUN = HANDOFF_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_SPEF=$(HANDOFF)/tdec.spef \
	openroad -no_splash -exit -threads 1 flow/handoff.tcl

handoff: eco-close
	mkdir -p $(HANDOFF)
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/tdec.gds
	cp $(FINAL_RESULTS)/6_final.spef $(HANDOFF)/tdec.spef
	HANDOFF_VIEW=layout $(HANDOFF_RUN)
	HANDOFF_VIEW=slow $(HANDOFF_RUN)
	HANDOFF_VIEW=typical $(HANDOFF_RUN)
	HANDOFF_VIEW=fast $(HANDOFF_RUN)

clean:
	rm -rf build/tdec build/signoff
