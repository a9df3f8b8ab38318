# Jellyfish-TDEC build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tdec.toml

.PHONY: all model cases unit bench bench-mutants early signoff lock ci floorplan-check clean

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

# Full sign-off from a clean checkout
signoff: final
	$(SIGNOFF) run $(CONFIG) -j 8

clean:
	rm -rf build/tdec build/signoff
