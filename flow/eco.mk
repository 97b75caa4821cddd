# ECO on the routed die: repair on extracted parasitics, then the flow's final report and stream-out
#
# It is the last stage of the chain: 'make signoff', the views, the pictures and the netlist simulations read its
# layout (LAYOUT_RESULTS). The reset nets become trees in the first round. Three rounds on route-17 (eco-21) took
# setup from -2.174 to +0.092 ns on the stage's own extraction, met hold and recovery, and ended with no pin over
# the slew or load limit and no antenna or routing violation; sign-off then read -0.025 ns on three register-file
# paths, so the rounds from the fourth on repair to a larger margin (runs/run-21.rst). On route-24 (eco-24) the
# fifth round's antenna pass rerouted a net at the end of a chain of five buf_2 fanout buffers, and the chain's
# path fell from above +0.25 ns on the estimates to -0.137 ns once routed; a sixth round buffers such slow
# drivers on the fifth round's extraction (runs/run-23.rst).
#
# The result is the filled database of a flow variant of its own (6_1_fill.odb and .sdc), from which ORFS's
# final report writes 6_final.odb, .def, .v and .spef, and the GDS is streamed and filled as the flow's own.
# Every step is an OpenROAD session of its own: the input is measured first, and each round repairs on the
# parasitics that the measurement before it extracted and routes what changed; its result is then measured.
ECO_BUILD = build/eco
ECO_VARIANT = eco
ECO_ROUNDS = 6
ECO_THREADS = 12
ECO_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/twrx_chip/$(ECO_VARIANT)
ECO_OBJECTS = $(abspath $(ECO_BUILD))/objects/ihp-sg13g2/twrx_chip/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_BUILD)/reports/ihp-sg13g2/twrx_chip/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO_BUILD)) FLOW_VARIANT=$(ECO_VARIANT) RTL_DIR=$(CURDIR)/$(RTL_DIR) NUM_CORES=$(ECO_THREADS)
ECO_SESSION = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
ECO_SOURCES = flow/eco.mk flow/eco.tcl flow/eco_names.tcl flow/reset_tree.tcl flow/parasitics.tcl constraints/twrx_flow.sdc constraints/twrx_common.sdc \
  constraints/twrx_synchronizers.sdc

$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/final.sha $(ECO_SOURCES) flow-always
	$(content_stamp)
$(FLOW_STAMPS)/eco_gds.sha: $(FLOW_STAMPS)/eco.sha $(GDS_INPUTS) flow-always
	$(content_stamp)

# Measurement of the routed die (round 0), then each round on the parasitics of the one before; the last round's
# nets are then named apart from the instances (flow/eco_names.tcl), and the result is measured once more.
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.sha $(FLOW_STAMPS)/final.done
	rm -rf $(ECO_RESULTS) $(ECO_OBJECTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_SESSION) RUN_LOG_NAME_STEM=6_0_eco_0 ECO_STAGE=0 ECO_INPUT=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_OUTPUT=
	input=$(abspath $(FLOW_RESULTS))/6_final.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(ECO_SESSION) RUN_LOG_NAME_STEM=6_0_eco_$$round ECO_STAGE=$$round ECO_INPUT=$$input \
	    ECO_PARASITICS=$(ECO_OBJECTS)/eco_$$((round - 1)) \
	    ECO_OUTPUT=$(abspath $(ECO_RESULTS))/eco_$$round.odb || exit 1; \
	  input=$(abspath $(ECO_RESULTS))/eco_$$round.odb; \
	  $(ECO_SESSION) RUN_LOG_NAME_STEM=6_0_eco_$${round}_measure ECO_STAGE=$$round ECO_INPUT=$$input ECO_OUTPUT= \
	    || exit 1; \
	done
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_names.tcl RUN_LOG_NAME_STEM=6_0_eco_names \
	  ECO_INPUT=$(abspath $(ECO_RESULTS))/eco_$(ECO_ROUNDS).odb ECO_OUTPUT=$(abspath $(ECO_RESULTS))/6_1_fill.odb
	$(ECO_SESSION) RUN_LOG_NAME_STEM=6_0_eco_final_measure ECO_STAGE=final \
	  ECO_INPUT=$(abspath $(ECO_RESULTS))/6_1_fill.odb ECO_OUTPUT=
	cp $(ECO_RESULTS)/eco_$(ECO_ROUNDS).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_$(ECO_ROUNDS).sdc $(ECO_RESULTS)/6_final.sdc
	touch $@

# The flow's final report (with the final stage's renaming), then the seal ring, stream-out and fill
$(FLOW_STAMPS)/eco_gds.done: $(FLOW_STAMPS)/eco_gds.sha $(FLOW_STAMPS)/eco.done
	$(ECO_ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_prepare.tcl do-6_report
	$(call stream_gds,$(ECO_RESULTS),$(ECO_ORFS),$(ECO_BUILD)/seal)
	touch $@

.PHONY: eco eco-gds
eco: $(FLOW_STAMPS)/eco.done
eco-gds: $(FLOW_STAMPS)/eco_gds.done
