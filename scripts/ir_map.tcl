# Static drop of VDD and VSS at a power-virus activity, and the die outline, for the IR map

set out_dir $::env(IR_DIR)
file mkdir $out_dir

# Typical corner, as the sign-off drop check
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(IR_ODB)
set block [ord::get_db_block]

# Buffers that repair and clock-tree synthesis add get their supply pins only from the flow's global_connect
# before global routing, so earlier databases have the grid's stored rules applied here.
global_connect

# Die outline
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [open $out_dir/outline.csv w]
puts $outline "kind,name,x0,y0,x1,y1"
proc put_box {stream kind name box dbu} {
  puts $stream [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
put_box $outline die [$block getName] [$block getDieArea] $dbu
put_box $outline core [$block getName] [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { put_box $outline macro [$inst getName] [$inst getBBox] $dbu }
}
close $outline

# The sign-off run writes its own voltage files, so only the outline is needed then.
if {[info exists ::env(IR_OUTLINE_ONLY)] && $::env(IR_OUTLINE_ONLY)} { exit }

# Power
# Without the workload's activity, every net toggles at IR_ACTIVITY per clock cycle (0.5 by default, as
# random data would), which stands in for the power-virus run until sign-off supplies its own drop.
read_sdc constraints/twrx_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.5}]
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power

# Pads draw their current from the ring supplies, so their own power is left out of the core grid.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} { set_pdnsim_inst_power -inst [$inst getName] -power 0 }
}

# Drop
# The grid's only block pins are on the bond pads of the core supply pads, so those are the feeds.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.error.txt
}
