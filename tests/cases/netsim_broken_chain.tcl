# Bad netlist for the scan check: one flop of chain 2 is left out of the chain
#
# The flop keeps its functional connections, and its successor takes the scan data that the flop took. The
# chain is then one flop short, so the chains no longer hold every scan flop. Reads NETSIM_NETLIST and writes
# NETSIM_BAD_NETLIST.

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

set chain 2
set position 1000

# Scan input of the next flop on a net, past buffers and the delay cells of hold repair
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set found [next_scan_input [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Walk the chain from its scan_in pad
set scan_input [next_scan_input [[[$block findInst u_pad_scan_in$chain] findITerm p2c] getNet]]
for {set count 1} {$count < $position} {incr count} {
  if {$scan_input eq ""} {
    error "chain $chain ends after [expr {$count - 1}] flops"
  }
  set scan_input [next_scan_input [[[$scan_input getInst] findITerm Q] getNet]]
}
if {$scan_input eq ""} {
  error "chain $chain is shorter than $position flops"
}
set dropped [$scan_input getInst]
set successor [next_scan_input [[$dropped findITerm Q] getNet]]
if {$successor eq ""} {
  error "[$dropped getName] has no successor on chain $chain"
}

# Bypass
set feed [$scan_input getNet]
$successor disconnect
$successor connect $feed
puts "Bad case: chain $chain skips flop $position ([$dropped getName]), [[$successor getInst] getName] now shifts from [$feed getName]"

write_verilog $::env(NETSIM_BAD_NETLIST)
