# Scan chains
# The scan flops are ordered along the placement and cut into four chains whose lengths differ by at most one.
# Chain k runs from scan_in[k] on the north side to scan_out[k] on the east side.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set stripe_height [ord::microns_to_dbu 40.0]

set falling {}
set rising {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set stripe [expr {$y / $stripe_height}]
  set along [expr {$stripe % 2 ? -$x : $x}]
  set clock_driver [[$inst findITerm CLK] getNet]
  set inverted 0
  foreach iterm [$clock_driver getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      set inverted 1
    }
  }
  if {$inverted} {
    lappend falling [list $stripe $along $inst]
  } else {
    lappend rising [list $stripe $along $inst]
  }
}

# Order
# Flops on the falling edge of their clock lead, so that every shift goes from a falling-edge flop to a
# rising-edge one and no lockup latch is needed.
set order {}
foreach item [concat [lsort -integer -index 0 [lsort -integer -index 1 $falling]] \
                     [lsort -integer -index 0 [lsort -integer -index 1 $rising]]] {
  lappend order [lindex $item 2]
}
set total [llength $order]
puts "Scan: [llength $falling] flops on a falling edge lead the order"

# Net driven by a flop's Q, made if the flop had none
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Stitch
# A chain must not end on a synchronizer's first stage, whose output would then reach a pad, so such a tail
# trades places with the flop before it.
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  if {[string match *stage1* [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  set previous [[[$block findInst u_pad_scan_in$k] findITerm p2c] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }

  # Chain output
  # The RTL passes scan_in[k] through the A0 input of the mux in front of scan_out[k]. The chain's last flop
  # takes its place there.
  set scan_in [[[$block findInst u_pad_scan_in$k] findITerm p2c] getNet]
  set placeholder ""
  foreach iterm [$scan_in getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0" && [string match *u_scan_mux$k [[$iterm getInst] getName]]} {
      set placeholder $iterm
    }
  }
  if {$placeholder eq ""} {
    utl::error FLW 901 "scan_in\[$k\] reaches no scan mux A0 input to stitch chain $k into"
  }
  $placeholder disconnect
  $placeholder connect $previous
  puts "Scan: chain $k has [llength $chain] flops"
}
