# Bad netlist for the reset check: the flop behind ring_sdo loses its reset
#
# That flop is the last bit of the ring shift register, which holds its value while ring_frame is low, so
# without a reset ring_sdo stays unknown. Reads NETSIM_NETLIST and writes NETSIM_BAD_NETLIST.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/sg13g2_io.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}

# Cells are linked from LEF alone, so none of them has a Liberty view.
suppress_message ORD 2011
read_verilog $::env(NETSIM_NETLIST)
link_design twrx_chip
set block [ord::get_db_block]

# Driver of the ring_sdo pad, past buffers and inverters
set net [[[$block findInst u_pad_ring_sdo] findITerm c2p] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "no driver on [$net getName]"
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_} $master]} break
  set net [[$driver findITerm A] getNet]
}
if {![string match sg13g2_sdfrbp* $master]} {
  error "ring_sdo comes from [$driver getName] ($master), not from a scan flop"
}

# Reset pin held inactive by a new tie cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] netsim_bad_tie]
set tie_net [odb::dbNet_create $block netsim_bad_reset_high]
[$tie findITerm L_HI] connect $tie_net
set reset [$driver findITerm RESET_B]
$reset disconnect
$reset connect $tie_net
puts "Bad case: [$driver getName] ($master) drives ring_sdo, RESET_B now tied high"

write_verilog $::env(NETSIM_BAD_NETLIST)
