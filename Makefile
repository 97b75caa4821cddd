# Kalgoorlie-TWRX build and checks

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/twrx_chip.toml
JOBS ?= 6

.PHONY: all vectors model-test bench function ci ci-function ci-flow early signoff clean

all: place

include flow/flow.mk
include flow/netsim.mk
include flow/checks.mk
include flow/pictures.mk

# model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py
	$(PYTHON) tests/cases/gen_codewrap.py

model-test:
	$(PYTHON) model/test_model.py

# sign-off groups while working
bench:
	$(SIGNOFF) run $(CONFIG) -j 4 --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: global-place
	$(SIGNOFF) run $(CONFIG) -j 4 --early $(GLOBAL_PLACED_ODB) --out build/signoff/early

# continuous integration: the function checks and the flow through global placement side by side
ci-function: model-test function

ci-flow: flow-ci
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-bad

ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow

# whole sign-off from a clean checkout: the die to GDS, the sign-off command, then our own checks on its output
signoff: gds
	status=0; $(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) || status=1; \
	  $(MAKE) own-checks || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff
