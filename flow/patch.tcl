# Slew and load misses left after the ECO rounds

# The rounds' repair_design judges a rerouted net by its Steiner estimate, so a long net can end just over a
# limit once routed. On eco-28 one write-data net into a history SRAM read 0.600 ns against the SRAM input's
# 0.595 ns in five rounds running (u_core/u_engine/u_history2/u_macro/A_DIN[35], driven by a buf_8 430 um away
# that an earlier repair had placed beside its register). A pass reads the slew and load reports of the
# measurement before it. Each SRAM input pin over its slew limit gets a buf_4 beside it, so that the long wire
# ends at a cell input (limit 2.5 ns) and the SRAM pin sees a short stub. Each driver over its load limit gets
# a buf_8 beside it that drives its net, so that the driver sees a short stub. Only the nets that a pass
# splits are routed again, and nothing else changes.
#
# A pass also splits a clock leaf whose far register sees a slow edge. The ECO rounds move a leaf buffer that
# lies far from its registers to their centre, and on eco-31 two ring-clock leaves each kept one register about
# 250 um from three others beside their buffer: u_core/u_ring/request_data[16] and [13] read 0.264 and 0.221 ns
# at the slow corner and 0.211 and 0.170 ns at the typical one, against sign-off's clock slew limit of 0.15 ns
# there (signoff-31). Such a register gets a buffer of its own beside it, driven by its leaf, so that it sees a
# short stub. It is then clocked one buffer later than the registers beside the leaf buffer; the measurement
# after the pass times it. A clone of the leaf buffer on the leaf buffer's input net would keep the tree's depth,
# but those nets already drive eight loads, Liberty's fanout limit (patch-32: two nets over it).

# Libraries, constraints and the parasitics of the last measurement, for the clock pins' slews at slow
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PATCH_INPUT)
set block [ord::get_db_block]
set pass $::env(PATCH_PASS)
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] legalize.tcl]

proc violating_pins {report} {
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [lindex $line 0]
    set split [string last / $pin]
    set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $pin 0 $split-1]]]
    if {$inst eq "NULL"} { error "$report: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin $split+1 end]]
    if {$iterm eq "NULL"} { error "$report: no pin $pin" }
    lappend pins $iterm
  }
  close $stream
  return $pins
}

# A buffer beside the pin, with the pin on a stub of its own
set buffers {}
proc split_net {iterm master near_load} {
  set net [$iterm getNet]
  set name patch_$::pass\_[llength $::buffers]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
  set stub [odb::dbNet_create $::block ${name}_net]
  twrx_place_at_centre $buffer [list $iterm]
  $iterm disconnect
  $iterm connect $stub
  if {$near_load} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
  } else {
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend ::buffers $buffer
  puts "Patch $::pass: [$iterm getName] through ${name}_buffer ($master), net [$net getName]"
}


proc route_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# Pins from the last measurement
set loads {}
foreach iterm [violating_pins $::env(PATCH_REPORTS_FROM)/eco_max_slew.rpt] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [$iterm isInputSignal]} { lappend loads $iterm }
}
set drivers {}
foreach iterm [violating_pins $::env(PATCH_REPORTS_FROM)/eco_max_capacitance.rpt] {
  if {![[[$iterm getInst] getMaster] isPad] && [$iterm isOutputSignal]} { lappend drivers $iterm }
}

# Far registers on clock leaves
# A leaf is a clock net driven by a buffer whose loads are register clock pins, antenna diodes and the tree
# builder's dummy loads. A register on it whose clock pin sees more than 0.15 ns at the slow corner and lies more
# than 100 um from the buffer is far; the other registers on clock leaves read 0.04 ns or less at such spans
# (eco-31, signoff-31's extraction).
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PATCH_PARASITICS)_slow.spef

proc far_clock_sinks {threshold reach} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && $master ne "sg13g2_antennanp" \
        && ![string match clkload* [[$iterm getInst] getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match sg13g2_*lgcp* $master]} { set leaf 0 }
        lappend sinks $iterm
      }
    }
    if {!$leaf || $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found bx by
    set far {}
    foreach sink $sinks {
      set pin [sta::find_pin [string map {\\ ""} "[[$sink getInst] getName]/CLK"]]
      if {$pin eq "NULL"} { error "patch: no timer pin for [[$sink getInst] getName]/CLK" }
      set slew [get_property $pin slew_max]
      lassign [$sink getAvgXY] found x y
      set span [expr {abs($x - $bx) + abs($y - $by)}]
      if {$slew > $threshold && $span > $reach} {
        lappend far $sink
        puts [format "Patch %s: far clock sink %s/CLK, %.3f ns at slow, %.0f um from %s" $::pass \
          [[$sink getInst] getName] $slew [expr {$span / 1000.0}] [[$driver getInst] getName]]
      }
    }
    if {[llength $far]} { lappend leaves [list $driver $far] }
  }
  return $leaves
}

# A buffer beside the far registers, driven by their leaf, with the antenna diodes within 20 um of them
proc split_clock_leaf {driver far} {
  set net [$driver getNet]
  set name patch_$::pass\_clock_[llength $::buffers]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
  set leaf [odb::dbNet_create $::block ${name}_net]
  $leaf setSigType CLOCK
  twrx_place_at_centre $buffer $far
  set moved $far
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$iterm getAvgXY] found dx dy
    foreach sink $far {
      lassign [$sink getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) <= 20000} { lappend moved $iterm; break }
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend ::buffers $buffer
  puts "Patch $::pass: [llength $far] far clock sinks of [$net getName] on ${name}_buffer (sg13g2_buf_4),\
    [expr {[llength $moved] - [llength $far]}] diodes with them"
}

set leaves [far_clock_sinks 0.15 100000]
puts "Patch $pass: [llength $loads] SRAM input pins over their slew limit, [llength $drivers] drivers over their\
  load limit, [llength $leaves] clock leaves with far registers"

if {[llength $loads] + [llength $drivers] + [llength $leaves] > 0} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
  global_route -start_incremental

  # Buffers at the SRAM pins and at the drivers
  foreach iterm $loads {
    split_net $iterm sg13g2_buf_4 1
  }
  foreach iterm $drivers {
    split_net $iterm sg13g2_buf_8 0
  }
  foreach leaf $leaves {
    split_clock_leaf {*}$leaf
  }
  global_connect

  twrx_legalize_only $buffers
  check_placement -verbose

  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  set report $::env(REPORTS_DIR)/patch_${pass}_route_drc.rpt
  detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $report
  set violations [route_violations $report]
  puts "Patch $pass detailed_route: $violations violations"
  if {$violations > 0} { error "patch: $violations routing violations" }

  # Antennas
  # A rerouted long net can break the antenna rule. As in the ECO rounds, each violating pin gets an
  # sg13g2_antennanp beside it, and its net is routed again.
  set antenna_report $::env(REPORTS_DIR)/patch_${pass}_antennas.log
  if {[check_antennas -report_file $antenna_report]} {
    set pins [dict create]
    set stream [open $antenna_report]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
      if {[string match *VIOLATED* $line]} { dict set pins $pin 1 }
    }
    close $stream
    set diodes {}
    foreach pin [dict keys $pins] {
      set split [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 $split-1]] findITerm [string range $pin $split+1 end]]
      set net [$iterm getNet]
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
        patch_$pass\_antenna_[llength $diodes]]
      twrx_place_at_centre $diode [list $iterm]
      [$diode findITerm A] connect $net
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend diodes $diode
      puts "Patch $pass: diode beside $pin"
    }
    twrx_legalize_only $diodes
    check_placement -verbose
    global_connect
    set report $::env(REPORTS_DIR)/patch_${pass}_antenna_drc.rpt
    detailed_route -or_seed $::env(OR_SEED) -verbose 1 -droute_end_iter 20 -output_drc $report
    set violations [route_violations $report]
    puts "Patch $pass antenna diodes: $violations routing violations"
    if {$violations > 0} { error "patch: $violations routing violations after the antenna diodes" }
  }
  set antennas [check_antennas -report_file $antenna_report]
  puts "Patch $pass: $antennas antenna violations"
  if {$antennas > 0} { error "patch: $antennas antenna violations" }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

write_db $::env(PATCH_OUTPUT)
