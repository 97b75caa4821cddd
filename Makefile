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
include flow/eco.mk
include flow/patch.mk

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

# Our SRAM models against the kit's, side by side; the bad case injects a stuck bit and must fail
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS_BUILD = build/sram_models
SRAM_MODELS = $(SRAM_MODELS_BUILD)/kit_512x64.v $(SRAM_MODELS_BUILD)/kit_256x64.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/twrx_sram_model.sv \
  tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
.PHONY: sram-models sram-models-build sram-models-bad
sram-models-build:
	mkdir -p $(SRAM_MODELS_BUILD)
	for size in 512x64 256x64; do \
	  sed "s/^module RM_IHPSG13_1P_$${size}_c2_bm_bist/module kit_RM_IHPSG13_1P_$${size}_c2_bm_bist/" \
	    $(SRAM_VERILOG)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v > $(SRAM_MODELS_BUILD)/kit_$$size.v; \
	done
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique \
	  --x-assign unique --Mdir $(SRAM_MODELS_BUILD)/obj --top-module equal_tb -o equal tests/sram_models_tb.sv \
	  $(SRAM_MODELS) > $(SRAM_MODELS_BUILD)/build.log 2>&1 || { cat $(SRAM_MODELS_BUILD)/build.log; exit 1; }
	iverilog -g2012 -DFUNCTIONAL -o $(SRAM_MODELS_BUILD)/equal.vvp -s equal_tb tests/sram_models_tb.sv $(SRAM_MODELS)
sram-models: sram-models-build
	$(SRAM_MODELS_BUILD)/obj/equal +verilator+seed+7 +verilator+rand+reset+0 +cycles=1000000 \
	  | tee $(SRAM_MODELS_BUILD)/zeros.log | grep -q "^EQUAL PASS"
	$(SRAM_MODELS_BUILD)/obj/equal +verilator+seed+7 +verilator+rand+reset+1 +cycles=1000000 \
	  | tee $(SRAM_MODELS_BUILD)/ones.log | grep -q "^EQUAL PASS"
	vvp -n $(SRAM_MODELS_BUILD)/equal.vvp +four_state +cycles=200000 \
	  | tee $(SRAM_MODELS_BUILD)/four_state.log | grep -q "^EQUAL PASS"
sram-models-bad: sram-models-build
	$(SRAM_MODELS_BUILD)/obj/equal +verilator+seed+7 +cycles=20000 +sram_fault=own_a:sa1:0:3 \
	  | tee $(SRAM_MODELS_BUILD)/bad.log | grep -q "^EQUAL FAIL"

# continuous integration: the function checks and the flow through global placement side by side
ci-function: model-test sram-models sram-models-bad function

ci-flow: flow-ci
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-bad

ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow

# whole sign-off from a clean checkout: the die to GDS, the sign-off command, then our own checks on its output
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv after a change that moves them.
SIGNOFF_FLAGS ?=
signoff: patch-gds
	status=0; $(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	  $(MAKE) own-checks || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff
