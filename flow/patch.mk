# Slew and load patch on the ECO stage's result, measured as the rounds are, then the final report and stream-out
#
# This is the last stage of the chain: 'make signoff', the views, the pictures and the netlist simulations read
# its layout (LAYOUT_RESULTS). flow/patch.tcl buffers the SRAM input pins and the drivers that the ECO's last
# measurement left over their slew or load limits, and splits clock leaves whose far registers see a slow edge.
# With none, the ECO's database passes through unchanged.
PATCH_VARIANT = patch
PATCH_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/twrx_chip/$(PATCH_VARIANT)
PATCH_REPORTS = $(ECO_BUILD)/reports/ihp-sg13g2/twrx_chip/$(PATCH_VARIANT)
PATCH_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO_BUILD)) FLOW_VARIANT=$(PATCH_VARIANT) RTL_DIR=$(CURDIR)/$(RTL_DIR) \
  NUM_CORES=$(ECO_THREADS)

$(FLOW_STAMPS)/patch.sha: $(FLOW_STAMPS)/eco.sha flow/patch.mk flow/patch.tcl flow/reset_tree.tcl \
  flow/legalize.tcl flow-always
	$(content_stamp)
$(FLOW_STAMPS)/patch_gds.sha: $(FLOW_STAMPS)/patch.sha $(GDS_INPUTS) flow-always
	$(content_stamp)

# Passes follow until the measurement has no slew or load miss, three at most. A pass reads the clock pins' slews
# on the parasitics of the measurement before it (PATCH_PARASITICS). Each is measured by the ECO's
# own measurement session (flow/eco.tcl with no output), whose reports the next pass reads.
PATCH_PASSES = 3
PATCH_OBJECTS = $(abspath $(ECO_BUILD))/objects/ihp-sg13g2/twrx_chip/$(PATCH_VARIANT)
PATCH_MET = awk 'END { for (i = 2; i < NF; i += 2) value[$$i] = $$(i + 1); \
  exit !(value["slew"] == 0 && value["cap"] == 0) }' $(PATCH_REPORTS)/eco_figures.txt

$(FLOW_STAMPS)/patch.done: $(FLOW_STAMPS)/patch.sha $(FLOW_STAMPS)/eco.done
	rm -rf $(PATCH_RESULTS) $(PATCH_REPORTS) $(PATCH_OBJECTS)
	mkdir -p $(PATCH_RESULTS) $(PATCH_REPORTS)
	input=$(abspath $(ECO_RESULTS))/6_1_fill.odb; reports=$(ECO_OBJECTS); parasitics=$(ECO_OBJECTS)/eco_final; \
	for pass in $$(seq 1 $(PATCH_PASSES)); do \
	  $(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/patch.tcl RUN_LOG_NAME_STEM=6_0_patch_$$pass PATCH_PASS=$$pass \
	    PATCH_INPUT=$$input PATCH_REPORTS_FROM=$$reports PATCH_PARASITICS=$$parasitics \
	    PATCH_OUTPUT=$(abspath $(PATCH_RESULTS))/patch_$$pass.odb || exit 1; \
	  input=$(abspath $(PATCH_RESULTS))/patch_$$pass.odb; reports=$(PATCH_OBJECTS); \
	  parasitics=$(PATCH_OBJECTS)/eco_patch_$$pass; \
	  $(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_patch_$${pass}_measure \
	    ECO_STAGE=patch_$$pass ECO_INPUT=$$input ECO_OUTPUT= || exit 1; \
	  if $(PATCH_MET); then break; fi; \
	done; \
	cp $$input $(PATCH_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_final.sdc
	touch $@

# The flow's final report (with the final stage's renaming), then the seal ring, stream-out and fill
$(FLOW_STAMPS)/patch_gds.done: $(FLOW_STAMPS)/patch_gds.sha $(FLOW_STAMPS)/patch.done
	$(PATCH_ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_prepare.tcl do-6_report
	$(call stream_gds,$(PATCH_RESULTS),$(PATCH_ORFS),$(ECO_BUILD)/seal_patch)
	touch $@

.PHONY: patch patch-gds
patch: $(FLOW_STAMPS)/patch.done
patch-gds: $(FLOW_STAMPS)/patch_gds.done
