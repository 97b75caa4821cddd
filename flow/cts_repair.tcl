# Timing repair on the built clock tree
# The flow's own repair at this step runs on the placement constraints, in which the clock muxes pass their
# masters unnamed. Once the tree is built, the flow SDC is read again so that each mux output gets its two
# generated clocks, and setup and hold are repaired on propagated clocks.
# Before that the tree is finished: clock nets over the fanout limit are split, registers left on upper tree nets
# get leaf buffers, an SRAM less than 0.35 ns ahead of its first read-data register on the slow estimates moves
# up the trunk, three buffers at most, the bands are balanced at their taps, leaves well ahead of the median are
# held back a buffer, and each clock mux takes clk from as high up the core tree as its registers need to match
# the core registers in test mode. The SRAM step comes before the balance, because a buffer that it moves onto
# a band's branch net loads that net with the wire to the SRAM: in cts-22b it put band 2's registers 0.21 ns
# later after the bands had been balanced.
source [file join [file dirname [info script]] clock_advance.tcl]
source [file join [file dirname [info script]] clock_bands.tcl]

set ::clock_tree_built 1
read_sdc $::env(TWRX_FLOW_SDC)
set_propagated_clock [all_clocks]
twrx_split_clock_fanout sg13g2_buf_16 8
twrx_leaf_upper_registers sg13g2_buf_4
twrx_advance_late_srams 0.35 3 8
twrx_balance_bands sg13g2_buf_8 3
twrx_trim_early_leaves sg13g2_buf_8 0.25
twrx_balance_test_clocks

source [file join [file dirname [info script]] port_delay.tcl]
set hold_pads [list u_pad_scan_en]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend hold_pads u_pad_adc_data$bit
}
twrx_pad_hold_delay $hold_pads sg13g2_dlygate4sd3_1 $::env(HOLD_SLACK_MARGIN) 8

report_clock_skew -setup
report_wns
report_tns
repair_timing_helper
detailed_placement
check_placement -verbose
report_wns
report_tns
report_worst_slack -min
