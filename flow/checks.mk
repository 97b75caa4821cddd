# Checks of our own on the routed die: skew and insertion, current density, derated timing, signal layers
# They read the sign-off run's database, parasitics and drop files, so they follow `make signoff`.

SIGNOFF_OUT ?= build/signoff/twrx_chip
CHECK_OPENROAD = openroad -no_init -exit -threads 4
CORNER_NAMES = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: clock-report clock-report-bad current-density current-density-bad supply-slopes derated-timing \
  derated-timing-bad signal-layers signal-layers-bad own-checks

# Skew, insertion and SRAM clock order at each corner, on sign-off's extracted parasitics
CLOCK_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
clock-report:
	mkdir -p build/clockcheck
	status=0; for corner in $(CORNER_NAMES); do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_PARASITICS=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl > build/clockcheck/$$corner.log 2>&1 || status=1; \
	  cat build/clockcheck/$$corner.log; \
	done; exit $$status

# The clock check must fail when two delay cells hold back a code SRAM's clock.
clock-report-bad:
	mkdir -p build/clockcheck
	! CLOCK_CORNER=slow_1p08V_125C CLOCK_ODB=$(CLOCK_ODB) CLOCK_PARASITICS=placement \
	  CLOCK_CASE=tests/cases/clock_late_sram.tcl $(CHECK_OPENROAD) scripts/clock_report.tcl > build/clockcheck/bad.log
	grep "FAIL: SRAM u_core/u_lane2/u_code_sram" build/clockcheck/bad.log

# DC current density at 1.25 times the power-virus power, from the drop check's segment currents
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CURRENT_LEFS = --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  --lef $(PLATFORM_LEF)/sg13g2_io.lef --lef $(PLATFORM_LEF)/bondpad_70x70.lef \
  --lef $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
current-density:
	$(PYTHON) scripts/current_density.py $(CURRENT_LEFS) --def $(SIGNOFF_OUT)/layout/final.def \
	  $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv

# It must fail on a small grid with one TopMetal1 segment over the limit.
current-density-bad:
	mkdir -p build/clockcheck
	! $(PYTHON) scripts/current_density.py --lef $(PLATFORM_LEF)/sg13g2_tech.lef \
	  --def tests/cases/current_over_limit/layout.def tests/cases/current_over_limit/VDD.current.csv \
	  > build/clockcheck/current_density_bad.log
	grep "FAIL: VDD: segments on TopMetal1" build/clockcheck/current_density_bad.log

# Delay-versus-supply slopes of the clock cells, characterized in ngspice
supply-slopes:
	$(PYTHON) scripts/supply_slopes.py

# Setup and hold with each clock cell derated by its own drop at 1.25 times the power-virus power
DERATE_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
DERATE_RUN = DERATE_ODB=$(DERATE_ODB) DERATE_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
  DERATE_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef DERATE_VSS_VOLTAGE=$(SIGNOFF_OUT)/ir/VSS.voltage.csv \
  DERATE_SLOPES=signoff/supply_slopes.csv DERATE_SCALE=1.25 $(CHECK_OPENROAD) scripts/derated_timing.tcl
derated-timing:
	mkdir -p build/derate
	DERATE_VDD_VOLTAGE=$(SIGNOFF_OUT)/ir/VDD.voltage.csv DERATE_WORK=build/derate/final $(DERATE_RUN) \
	  > build/derate/derated_timing.rpt 2>&1; status=$$?; cat build/derate/derated_timing.rpt; exit $$status

# It must fail on a VDD file that is 120 mV low under the clock root.
derated-timing-bad:
	mkdir -p build/derate
	! DERATE_VDD_VOLTAGE=tests/cases/derate_bad_drop/VDD.voltage.csv DERATE_WORK=build/derate/bad $(DERATE_RUN) \
	  > build/derate/derated_timing_bad.rpt 2>&1
	grep -q "clock cells drop more than" build/derate/derated_timing_bad.rpt

# Pad list for the hand-off, from the routed die, held to the specification's pad table
PAD_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
PAD_BUILD ?= build/pads
.PHONY: pad-list pad-list-bad
pad-list:
	mkdir -p $(PAD_BUILD)
	PAD_ODB=$(PAD_ODB) PAD_LIST=doc/pad_list.csv $(CHECK_OPENROAD) scripts/pad_list.tcl > $(PAD_BUILD)/pad_list.log 2>&1; \
	  status=$$?; cat $(PAD_BUILD)/pad_list.log; exit $$status

# It must fail when scan_out[3] and the IOVDD pad above it trade places.
pad-list-bad:
	mkdir -p $(PAD_BUILD)
	! PAD_ODB=$(PAD_ODB) PAD_LIST=$(PAD_BUILD)/pad_list_bad.csv PAD_CASE=tests/cases/pads_swapped.tcl \
	  $(CHECK_OPENROAD) scripts/pad_list.tcl > $(PAD_BUILD)/pad_list_bad.log 2>&1
	cat $(PAD_BUILD)/pad_list_bad.log
	grep -q "FAIL: east pad 12 (south to north): layout has 'IOVDD'" $(PAD_BUILD)/pad_list_bad.log

# Signal and clock wires and vias no higher than Metal5
# It stands in for sign-off's top_layer item, which counts the bond pads' ports on TopMetal2.
LAYERS_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
signal-layers:
	mkdir -p build/layers
	LAYERS_ODB=$(LAYERS_ODB) $(CHECK_OPENROAD) scripts/signal_layers.tcl > build/layers/signal_layers.log 2>&1; \
	  status=$$?; cat build/layers/signal_layers.log; exit $$status

# It must fail on one TopMetal1 segment added to an engine net.
signal-layers-bad:
	mkdir -p build/layers
	! LAYERS_ODB=$(LAYERS_ODB) LAYERS_CASE=tests/cases/signal_on_topmetal.tcl $(CHECK_OPENROAD) \
	  scripts/signal_layers.tcl > build/layers/signal_layers_bad.log 2>&1
	grep "FAIL: 1 shape above Metal5 on 1 net: u_core/u_engine/history_write_q$$" build/layers/signal_layers_bad.log

# Every own check and its bad case; a failing check does not stop the others.
own-checks:
	$(MAKE) -k clock-report clock-report-bad current-density current-density-bad derated-timing derated-timing-bad \
	  xprop xprop-bad scan-sim scan-sim-bad pad-list pad-list-bad signal-layers signal-layers-bad
