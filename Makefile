# Kalgoorlie-TWRX build and checks

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/twrx_chip.toml
JOBS ?= 8

.PHONY: all vectors model-test bench function ci early floorcheck signoff clean

all: place

include flow/flow.mk

# model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py

model-test:
	$(PYTHON) model/test_model.py

# sign-off groups while working
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

floorcheck: place
	$(PYTHON) tests/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk

# continuous integration
ci: model-test function flow-ci early floorcheck

# whole sign-off from a clean checkout
signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/flow build/signoff
