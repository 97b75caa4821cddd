# ECO on the routed die: repair on extracted parasitics, then the flow's final report and stream-out
#
# The patch stage (flow/patch.mk) follows it and ends the chain. The reset nets become trees in the first round,
# and rounds follow until one is met (ECO_MET below) or six have run; the stage keeps the met round, or else the
# best of the rounds (ECO_KEEP). From the fourth round on, setup is repaired to a larger margin, and each round
# also buffers the slow drivers that the measurement before it found on near-critical paths (flow/eco.tcl).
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
ECO_SOURCES = flow/eco.mk flow/eco.tcl flow/buffer_chains.tcl flow/eco_names.tcl flow/reset_tree.tcl flow/legalize.tcl \
  flow/parasitics.tcl constraints/twrx_flow.sdc constraints/twrx_common.sdc \
  constraints/twrx_synchronizers.sdc

$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/final.sha $(ECO_SOURCES) flow-always
	$(content_stamp)
$(FLOW_STAMPS)/eco_gds.sha: $(FLOW_STAMPS)/eco.sha $(GDS_INPUTS) flow-always
	$(content_stamp)

# A round's result is kept as the stage's once its measurement has setup at the slow corner at 0.15 ns or more
# (sign-off's extraction has read register-file paths up to 0.117 ns worse than the stage's), hold at 0.03 ns
# or more at both corners, recovery and removal met, no pin over its fanout limit, and no pin over its slew or
# load limit but those that the patch stage clears (slew_sram and cap_cells, flow/eco.tcl).
ECO_MET = awk 'END { for (i = 2; i < NF; i += 2) value[$$i] = $$(i + 1); \
  exit !(value["setup_slow"] >= 0.15 && value["setup_fast"] >= 0.0 && value["hold_slow"] >= 0.03 && \
  value["hold_fast"] >= 0.03 && value["recovery"] >= 0.0 && value["removal"] >= 0.0 && \
  value["slew"] == value["slew_sram"] && value["cap"] == value["cap_cells"] && value["fanout"] == 0) }' \
  $(ECO_REPORTS)/eco_figures.txt

# The round that the stage keeps: of the rounds whose measurement meets every item of ECO_MET but the setup margin
# at the slow corner, the one with the best setup there, or else the last round. A met round is the only one of
# them with 0.15 ns or more, since the rounds stop at it; a later round can end worse than an earlier one.
ECO_KEEP = awk '{ round = $$1 + 0; for (i = 2; i < NF; i += 2) value[$$i] = $$(i + 1); if (round == 0) next; \
  last = round; \
  if (value["setup_fast"] >= 0.0 && value["hold_slow"] >= 0.03 && value["hold_fast"] >= 0.03 && \
    value["recovery"] >= 0.0 && value["removal"] >= 0.0 && value["slew"] == value["slew_sram"] && \
    value["cap"] == value["cap_cells"] && value["fanout"] == 0 && \
    (best == "" || value["setup_slow"] + 0 > best_setup)) { \
    best = round; best_setup = value["setup_slow"] + 0 } } \
  END { if (last == "") exit 1; print (best != "" ? best : last) }' $(ECO_REPORTS)/eco_figures.txt

# Measurement of the routed die (round 0), then each round on the parasitics of the one before, up to the first
# round that is met or the last; the kept round's nets are then named apart from the instances
# (flow/eco_names.tcl), and the result is measured once more.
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
	  echo $$round > $(ECO_RESULTS)/last_round; \
	  if $(ECO_MET); then break; fi; \
	done
	last=$$($(ECO_KEEP)) && echo $$last > $(ECO_RESULTS)/kept_round && \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_names.tcl RUN_LOG_NAME_STEM=6_0_eco_names \
	  ECO_INPUT=$(abspath $(ECO_RESULTS))/eco_$$last.odb ECO_OUTPUT=$(abspath $(ECO_RESULTS))/6_1_fill.odb && \
	cp $(ECO_RESULTS)/eco_$$last.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	cp $(ECO_RESULTS)/eco_$$last.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_SESSION) RUN_LOG_NAME_STEM=6_0_eco_final_measure ECO_STAGE=final \
	  ECO_INPUT=$(abspath $(ECO_RESULTS))/6_1_fill.odb ECO_OUTPUT=
	touch $@

# The flow's final report (with the final stage's renaming), then the seal ring, stream-out and fill
$(FLOW_STAMPS)/eco_gds.done: $(FLOW_STAMPS)/eco_gds.sha $(FLOW_STAMPS)/eco.done
	$(ECO_ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_prepare.tcl do-6_report
	$(call stream_gds,$(ECO_RESULTS),$(ECO_ORFS),$(ECO_BUILD)/seal)
	touch $@

.PHONY: eco eco-gds
eco: $(FLOW_STAMPS)/eco.done
eco-gds: $(FLOW_STAMPS)/eco_gds.done
