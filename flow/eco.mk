# ECO on the routed die: repair on extracted parasitics, then the flow's final report and stream-out
#
# Status: not yet a stage of 'make signoff'. Its rounds have run only as trials on an earlier routed database,
# and no round has yet ended with a clean detailed route, so the sign-off chain still streams the flow's own
# 6_final.odb. 'make eco ECO_INPUT=...' runs it by hand.

# The result is the filled database of a flow variant of its own (6_1_fill.odb and .sdc), from which ORFS's
# final report writes 6_final.odb, .def, .v and .spef, and do-gds streams the GDS. Every step is an OpenROAD
# session of its own: the input is measured first, and each round repairs on the parasitics that the session
# before it extracted.
ECO_INPUT ?= $(FLOW_RESULTS)/6_final.odb
ECO_BUILD ?= build/eco
ECO_VARIANT ?= eco
ECO_ROUNDS ?= 1
ECO_THREADS ?= 8
ECO_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/twrx_chip/$(ECO_VARIANT)
ECO_OBJECTS = $(abspath $(ECO_BUILD))/objects/ihp-sg13g2/twrx_chip/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO_BUILD)) FLOW_VARIANT=$(ECO_VARIANT) RTL_DIR=$(CURDIR)/$(RTL_DIR) NUM_CORES=$(ECO_THREADS)
ECO_SESSION = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
ECO_SOURCES = flow/eco.tcl flow/parasitics.tcl constraints/twrx_flow.sdc constraints/twrx_common.sdc

.PHONY: eco eco-final
eco: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_OBJECTS)/eco_0_slow.spef: $(ECO_INPUT) $(ECO_SOURCES)
	rm -f $(ECO_BUILD)/reports/ihp-sg13g2/twrx_chip/$(ECO_VARIANT)/eco_figures.txt
	$(ECO_SESSION) RUN_LOG_NAME_STEM=6_0_eco_0 ECO_STAGE=0 ECO_INPUT=$(abspath $(ECO_INPUT)) ECO_OUTPUT=

$(ECO_RESULTS)/eco_1.odb: $(ECO_OBJECTS)/eco_0_slow.spef
	$(ECO_SESSION) RUN_LOG_NAME_STEM=6_0_eco_1 ECO_STAGE=1 ECO_INPUT=$(abspath $(ECO_INPUT)) \
	  ECO_PARASITICS=$(ECO_OBJECTS)/eco_0 ECO_OUTPUT=$(abspath $@)

$(ECO_RESULTS)/eco_2.odb: $(ECO_RESULTS)/eco_1.odb
	$(ECO_SESSION) RUN_LOG_NAME_STEM=6_0_eco_2 ECO_STAGE=2 ECO_INPUT=$(abspath $<) \
	  ECO_PARASITICS=$(ECO_OBJECTS)/eco_1 ECO_OUTPUT=$(abspath $@)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_$(ECO_ROUNDS).odb
	cp $< $@
	cp $(<:.odb=.sdc) $(@:.odb=.sdc)

eco-final: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report
