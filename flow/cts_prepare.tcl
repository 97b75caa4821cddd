# Ahead of the clock tree: the large clock gates are cloned by region (clone_gates.tcl), the clones join the
# supply, their enables are buffered, and they are legalized. The core clock's trunk and band taps are then
# built (clock_bands.tcl), and the tree builder works on the taps' nets and the other clocks' roots.
source [file join [file dirname [info script]] clone_gates.tcl]
source [file join [file dirname [info script]] clock_advance.tcl]
source [file join [file dirname [info script]] clock_bands.tcl]
twrx_clone_gates sg13g2_slgcp_1 $::env(TWRX_GATE_SINKS) $::env(TWRX_GATE_SPAN)
global_connect
estimate_parasitics -placement
repair_design
twrx_build_band_trunk u_pad_clk sg13g2_buf_16 sg13g2_buf_8
detailed_placement
check_placement
set root_nets [twrx_root_clock_nets sg13g2_slgcp_1]
puts "Clock tree roots: $root_nets"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $root_nets]]
