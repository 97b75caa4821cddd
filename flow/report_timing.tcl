# Slow-corner timing of a placed database, one mode at a time

set mode $::env(REPORT_MODE)
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach view [list $platform_libs/sg13g2_stdcell_slow_1p08V_125C $platform_libs/sg13g2_io_slow_1p08V_3p0V_125C \
                   $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C \
                   $sram_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C] {
  read_liberty $view.lib
}
read_db $::env(PLACED_ODB)
read_sdc constraints/twrx_$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts "mode $mode"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3
