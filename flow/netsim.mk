# Netlist simulations in Icarus: the four-state reset check and the scan shift through every chain

NETSIM_BUILD ?= build/netsim
NETSIM_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
NETSIM_OPENROAD = openroad -no_init -exit -threads 4

# Each simulation must finish within 15 minutes
NETSIM_TIMEOUT = timeout 900

NETSIM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETSIM_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETSIM_MODELS = $(NETSIM_BUILD)/models/sg13g2_stdcell.v $(NETSIM_CELLS)/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $(NETSIM_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(NETSIM_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(NETSIM_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# FUNCTIONAL selects the SRAM models' own specify-free view.
NETSIM_IVERILOG = iverilog -g2012 -DFUNCTIONAL

.PHONY: netsim-netlist xprop xprop-bad scan-sim scan-sim-bad

$(NETSIM_BUILD) $(NETSIM_BUILD)/models:
	mkdir -p $@

# Standard cell models
# Icarus stops at the kit's edge-sensitive ifnone paths, so the copy in the build folder has no specify blocks,
# and each timing check's delayed signal becomes the pin itself. Flop outputs get a 1 ns delay, because with
# none a flop can change before a clock tree buffer has passed the same edge on to the next flop.
$(NETSIM_BUILD)/models/sg13g2_stdcell.v: $(NETSIM_CELLS)/sg13g2_stdcell.v | $(NETSIM_BUILD)/models
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_/d' -e 's/delayed_//g' \
	  -e 's/^\(\s*ihp_dff\w*\) (/\1 #(1) (/' $< > $@.new
	! grep -q 'specify\|delayed_\|^\s*ihp_dff\w* (' $@.new
	grep -q '^\s*ihp_dff_r #(1) (' $@.new
	mv $@.new $@

# Netlist of a placed database, for work before the final netlist exists
# Physical-only cells are left out by master type, as the flow does for its final netlist. The checks then run
# on it with NETSIM_NETLIST=build/netsim/3_place.v.
NETSIM_ODB ?= build/flow/results/ihp-sg13g2/twrx_chip/base/3_place.odb
NETSIM_PLACED_NETLIST = $(NETSIM_BUILD)/$(basename $(notdir $(NETSIM_ODB))).v

define NETSIM_WRITE_NETLIST_TCL
read_db $$::env(NETSIM_ODB)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    foreach type {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
      if {[string match $$type [$$master getType]]} {
        lappend physical_only [$$master getName]
        break
      }
    }
  }
}
write_verilog -remove_cells $$physical_only $$::env(NETSIM_PLACED_NETLIST)
endef

netsim-netlist: | $(NETSIM_BUILD)
	$(file > $(NETSIM_BUILD)/write_netlist.tcl,$(NETSIM_WRITE_NETLIST_TCL))
	NETSIM_ODB=$(NETSIM_ODB) NETSIM_PLACED_NETLIST=$(NETSIM_PLACED_NETLIST) \
	  $(NETSIM_OPENROAD) $(NETSIM_BUILD)/write_netlist.tcl
	@echo "netlist of $(NETSIM_ODB): $(NETSIM_PLACED_NETLIST)"

# Reset check
# A run gives the mode and the number of core cycles checked. BIST mode runs 8,000, which takes the March
# through to done.
define netsim_xprop_run
	$(NETSIM_TIMEOUT) vvp -n $(NETSIM_BUILD)/$(1).vvp +mode=$(2) +cycles=$(3) > $(NETSIM_BUILD)/$(1)_$(2).log 2>&1; \
	  status=$$?; cat $(NETSIM_BUILD)/$(1)_$(2).log; test $$status -eq 0
endef

xprop: $(NETSIM_MODELS)
	@test -f $(NETSIM_NETLIST) || { echo "no netlist $(NETSIM_NETLIST)"; exit 1; }
	$(NETSIM_IVERILOG) -s twrx_reset_x_tb -o $(NETSIM_BUILD)/xprop.vvp tb/twrx_reset_x_tb.sv $(NETSIM_NETLIST) \
	  $(NETSIM_MODELS)
	$(call netsim_xprop_run,xprop,func,1000)
	$(call netsim_xprop_run,xprop,bist,8000)
	grep -qx 'XPROP PASS' $(NETSIM_BUILD)/xprop_func.log
	grep -qx 'XPROP PASS' $(NETSIM_BUILD)/xprop_bist.log

# The reset check must fail on a netlist whose ring_sdo flop has no reset.
xprop-bad: $(NETSIM_MODELS)
	@test -f $(NETSIM_NETLIST) || { echo "no netlist $(NETSIM_NETLIST)"; exit 1; }
	NETSIM_NETLIST=$(NETSIM_NETLIST) NETSIM_BAD_NETLIST=$(NETSIM_BUILD)/no_reset.v \
	  $(NETSIM_OPENROAD) tests/cases/netsim_no_reset.tcl
	$(NETSIM_IVERILOG) -s twrx_reset_x_tb -o $(NETSIM_BUILD)/xprop_bad.vvp tb/twrx_reset_x_tb.sv \
	  $(NETSIM_BUILD)/no_reset.v $(NETSIM_MODELS)
	$(call netsim_xprop_run,xprop_bad,func,1000)
	grep -qx 'XPROP FAIL' $(NETSIM_BUILD)/xprop_bad_func.log
	grep -q '^ERROR: .*ring_sdo=x' $(NETSIM_BUILD)/xprop_bad_func.log

# Scan shift
# The testbench is told the number of scan flops, counted as instances in the netlist.
define netsim_scan
	$(NETSIM_IVERILOG) -s twrx_scan_tb -o $(NETSIM_BUILD)/$(2).vvp tb/twrx_scan_tb.sv $(1) $(NETSIM_MODELS)
	$(NETSIM_TIMEOUT) vvp -n $(NETSIM_BUILD)/$(2).vvp +scan_flops=$$(grep -c '^\s*sg13g2_sdfrbp' $(1)) \
	  > $(NETSIM_BUILD)/$(2).log 2>&1; status=$$?; cat $(NETSIM_BUILD)/$(2).log; test $$status -eq 0
endef

scan-sim: $(NETSIM_MODELS)
	@test -f $(NETSIM_NETLIST) || { echo "no netlist $(NETSIM_NETLIST)"; exit 1; }
	$(call netsim_scan,$(NETSIM_NETLIST),scan)
	grep -qx 'SCAN PASS' $(NETSIM_BUILD)/scan.log

# The scan check must fail on a netlist in which chain 2 skips one flop.
scan-sim-bad: $(NETSIM_MODELS)
	@test -f $(NETSIM_NETLIST) || { echo "no netlist $(NETSIM_NETLIST)"; exit 1; }
	NETSIM_NETLIST=$(NETSIM_NETLIST) NETSIM_BAD_NETLIST=$(NETSIM_BUILD)/broken_chain.v \
	  $(NETSIM_OPENROAD) tests/cases/netsim_broken_chain.tcl
	$(call netsim_scan,$(NETSIM_BUILD)/broken_chain.v,scan_bad)
	grep -qx 'SCAN FAIL' $(NETSIM_BUILD)/scan_bad.log
	grep -q '^ERROR: the chains hold' $(NETSIM_BUILD)/scan_bad.log
