# Physical flow: synthesis, floorplan and placement through OpenROAD-flow-scripts

FLOW_BUILD ?= build/flow
RTL_DIR ?= rtl
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/twrx_chip/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
# The flow's stages follow one another, so its own make runs one job at a time even under make ci's -j 2.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD) RTL_DIR=$(CURDIR)/$(RTL_DIR)
OPENROAD = openroad -no_init -exit -threads 8

# Stage inputs
SYNTH_INPUTS = flow/config.mk $(sort $(wildcard $(RTL_DIR)/*.sv)) constraints/twrx_flow.sdc constraints/twrx_common.sdc
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pad.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/scan_insert.tcl \
  flow/macro_place.tcl flow/pdn.tcl flow/parasitics.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/place_repair.tcl
CTS_INPUTS = flow/cts.mk flow/cts_prepare.tcl flow/clone_gates.tcl flow/clock_bands.tcl flow/cts_repair.tcl \
  flow/clock_advance.tcl flow/port_delay.tcl
ROUTE_INPUTS = flow/route.mk flow/route_prepare.tcl flow/route_repair.tcl flow/buffer_chains.tcl
FINAL_INPUTS = flow/final_prepare.tcl
GDS_INPUTS = scripts/fill.py

# Content stamps
# A stage's hash covers its own inputs and the hash of the stage before. The file is rewritten only when the
# hash changes, so make's date rule redoes a stage exactly when some input's content changed.
define content_stamp
	@mkdir -p $(FLOW_STAMPS)
	@cat $(filter-out flow-always,$^) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/synth.sha: $(SYNTH_INPUTS) flow-always
	$(content_stamp)
$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha $(FLOORPLAN_INPUTS) flow-always
	$(content_stamp)
$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha $(PLACE_INPUTS) flow-always
	$(content_stamp)
$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha $(CTS_INPUTS) flow-always
	$(content_stamp)
$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/cts.sha $(ROUTE_INPUTS) flow-always
	$(content_stamp)
$(FLOW_STAMPS)/final.sha: $(FLOW_STAMPS)/route.sha $(FINAL_INPUTS) flow-always
	$(content_stamp)
$(FLOW_STAMPS)/gds.sha: $(FLOW_STAMPS)/final.sha $(GDS_INPUTS) flow-always
	$(content_stamp)

.PHONY: flow-always
flow-always:

# Stages
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sha $(FLOW_STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/place.sha $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.sha $(FLOW_STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# Global and detailed routing are stages of their own, so that a stopped detailed routing starts again from the
# saved global route.
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/route.sha $(FLOW_STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

# Detailed routing runs on 14 threads, pinned, since it is most of the run and the router repeats itself exactly
# only at a fixed thread count.
ROUTE_THREADS = 14
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.done
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The final netlist's names are made unique first (final_prepare.tcl).
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.sha $(FLOW_STAMPS)/route.done
	$(ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_prepare.tcl do-finish
	touch $@

# GDS
# The seal ring follows the die's outline from the floorplan, and the flow's stream-out merges it. Density fill
# goes into the final GDS, which sign-off reads; it keeps out of the keep-out box, which die_side.tcl reads from
# the database's routing obstructions.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
FINAL_GDS = $(FLOW_RESULTS)/twrx_chip.gds
# The layout that sign-off, the views, the pictures and the netlist simulations read: the slew patch's
LAYOUT_RESULTS = $(PATCH_RESULTS)

# stream_gds: the seal ring for the die's side, stream-out with the seal ring merged, then density fill into
# twrx_chip.gds. Arguments: the results folder, the ORFS command for its variant, the seal ring's folder.
define stream_gds
	mkdir -p $(3)
	FINAL_ODB=$(1)/6_final.odb $(OPENROAD) scripts/die_side.tcl > $(3)/die_side.log
	side=$$(sed -n 's/^die side //p' $(3)/die_side.log); test -n "$$side"; \
	  $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
	    -rd output=$(CURDIR)/$(3)/sealring.gds
	$(2) SEAL_GDS=$(CURDIR)/$(3)/sealring.gds do-gds
	keepout=$$(sed -n 's/^keep-out //p' $(3)/die_side.log); test -n "$$keepout"; \
	  $(KLAYOUT_KIT) -r scripts/fill.py -rd in_gds=$(1)/6_final.gds -rd out_gds=$(1)/twrx_chip.gds \
	    -rd keepout=$$keepout
endef

$(FLOW_STAMPS)/gds.done: $(FLOW_STAMPS)/gds.sha $(FLOW_STAMPS)/final.done
	$(call stream_gds,$(FLOW_RESULTS),$(ORFS),$(FLOW_BUILD)/seal)
	touch $@

.PHONY: synth floorplan global-place place cts grt route final gds
synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
global-place: $(FLOW_STAMPS)/global_place.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done
gds: $(FLOW_STAMPS)/gds.done

# CI
# The flow through global placement, then the constraint, supply and macro checks in every mode.
.PHONY: flow-ci flow-check floorplan-check floorplan-check-bad
flow-ci: global-place
	$(MAKE) -f flow/flow.mk flow-check PLACED_ODB=$(GLOBAL_PLACED_ODB)
flow-check:
	status=0; for mode in flow func shift bist; do \
	  CHECK_MODE=$$mode PLACED_ODB=$(PLACED_ODB) $(OPENROAD) flow/flow_check.tcl || status=1; \
	done; exit $$status
FLOORPLAN_ODB ?= $(GLOBAL_PLACED_ODB)
floorplan-check: global-place
	PLACED_ODB=$(FLOORPLAN_ODB) $(OPENROAD) tests/check_floorplan.tcl

# The floorplan check must fail on a database broken on purpose.
floorplan-check-bad: global-place
	! PLACED_ODB=$(FLOORPLAN_ODB) FLOORPLAN_CASE=tests/cases/bad_floorplan.tcl $(OPENROAD) tests/check_floorplan.tcl

# Slow-corner timing of the placed design in every mode, into the build folder
.PHONY: place-report
place-report: place
	for mode in func shift bist flow; do \
	  REPORT_MODE=$$mode PLACED_ODB=$(PLACED_ODB) $(OPENROAD) flow/report_timing.tcl > $(FLOW_BUILD)/timing_$$mode.rpt || exit 1; \
	done

# Hand-off views of the signed-off layout (LAYOUT_RESULTS): GDS, LEF, Liberty for each corner, netlist, the
# sign-off run's SPEF for each corner, the mode SDCs, and the derated timing of the last 'make signoff' (summary,
# worst paths of each mode and corner, and each clock cell's drop and derates)
# Each corner's Liberty is written in a session of its own: with several corners loaded, the fast view gets the
# slow corner's clock-to-output.
VIEWS_DIR = build/views
.PHONY: views
views: eco-gds
	mkdir -p $(VIEWS_DIR)
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  test -s $(SIGNOFF_OUT)/parasitics/$$corner.spef || { echo "views: no $$corner SPEF, run make signoff"; exit 1; }; \
	  cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(VIEWS_DIR)/twrx_chip_$$corner.spef; \
	  FLOW_RESULTS=$(LAYOUT_RESULTS) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$${corner%%_*} \
	    VIEW_SPEF=$(VIEWS_DIR)/twrx_chip_$$corner.spef $(OPENROAD) flow/write_views.tcl \
	    > $(VIEWS_DIR)/views_$$corner.log || exit 1; \
	done
	cp $(LAYOUT_RESULTS)/twrx_chip.gds $(VIEWS_DIR)/twrx_chip.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(VIEWS_DIR)/twrx_chip.v
	cp constraints/twrx_func.sdc constraints/twrx_shift.sdc constraints/twrx_bist.sdc constraints/twrx_common.sdc \
	  constraints/twrx_synchronizers.sdc $(VIEWS_DIR)/
	test -s build/derate/derated_timing.rpt || { echo "views: no derated timing report, run make signoff"; exit 1; }
	mkdir -p $(VIEWS_DIR)/derated
	cp build/derate/derated_timing.rpt $(VIEWS_DIR)/twrx_chip_derated_timing.rpt
	cp build/derate/final/*.log build/derate/final/*.derates $(VIEWS_DIR)/derated/

