# Slow-corner setup of the unplaced synthesized netlist in func, worst core paths per module

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir $kit/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
# Wires stand in as an extra derate on every standard cell, on top of the SDC's 5%
set wire_derate 1.2
if {[info exists ::env(WIRE_DERATE)]} {
  set wire_derate $::env(WIRE_DERATE)
}
set path_count 20000
if {[info exists ::env(PATH_COUNT)]} {
  set path_count $::env(PATH_COUNT)
}

# Views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

read_verilog $::env(SYNTH_NETLIST)
link_design twrx_chip
read_sdc constraints/twrx_func.sdc

# Fanout buffering to the Liberty's limit of 8
# The netlist has no rows, so the resizer gets a floorplan of about the core's size.
initialize_floorplan -die_area {0 0 2000 2000} -core_area {10 10 1990 1990} -site CoreSite
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set_max_fanout 8 [current_design]
repair_design -pre_placement
set_timing_derate -late -cell_delay [expr {1.05 * $wire_derate}] [get_lib_cells sg13g2_stdcell_slow_1p08V_125C/*]

# The reset tree is built with the clock tree, so recovery is left to the placed checks.
set sta_recovery_removal_checks_enabled 0

puts "wire derate $wire_derate"
report_design_area

# Worst register-to-register path per module in the core clock domain
set paths [find_timing_paths -path_delay max -from [get_clocks clk] -to [get_clocks clk] \
             -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
foreach path $paths {
  set end_pin [get_full_name [get_property $path endpoint]]
  set parts [split $end_pin /]
  set module [lindex $parts 0]
  if {$module eq "u_core" && [llength $parts] > 2} {
    set module [join [lrange $parts 0 1] /]
  }
  # One line for each register of a module, the first three registers per module
  regsub -all {\[[0-9]+\]\$.*$|\$_.*$} $end_pin {} register
  if {[dict exists $worst $module $register] || ([dict exists $worst $module] && [dict size [dict get $worst $module]] >= 3)} {
    continue
  }
  set start_pin [get_full_name [get_property $path startpoint]]
  dict set worst $module $register [list [get_property $path slack] $start_pin $end_pin]
}
puts [format "worst core slack %.3f ns" [get_property [lindex $paths 0] slack]]
puts "\nworst slack per module (ns), start, end"
foreach module [lsort [dict keys $worst]] {
  dict for {register entry} [dict get $worst $module] {
    lassign $entry slack start_pin end_pin
    puts [format "%-30s %8.3f  %s -> %s" $module $slack $start_pin $end_pin]
  }
}

# Detail of the worst few
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks clk] -group_path_count 3 \
  -endpoint_path_count 1 -fields {fanout} -digits 3
