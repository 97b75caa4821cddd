# Floorplan and scan check on a placed database

read_db $::env(PLACED_ODB)
if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
    fail "flow setting $name is not $value"
  }
}

# Core
set core [$block getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
if {abs($core_width - $core_height) > 4.0} {
  fail [format "core is %.1f x %.1f um, not square" $core_width $core_height]
}

# Utilization
# The starting utilization counts the synthesized cells (ABC buffers left out) and the SRAMs over the core less
# the keep-out, and must come out within a point of 52%, which covers the rounding to whole rows and the RTL
# changes after freeze, since the side is fixed then.
set keepout_side 400.0
set free_area [expr {$core_width * $core_height - $keepout_side * $keepout_side}]
set sram_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synthesized [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$synthesized eq "NULL"} {
  fail "the block has no synthesized_cell_area from the floorplan"
} else {
  set start [expr {([$synthesized getValue] + $sram_area) / $free_area}]
  if {abs($start - 0.52) > 0.01} { fail [format "starting utilization is %.1f%%, not 52%%" [expr {100 * $start}]] }
}
# Scan, ties and repair buffers add to the cells after the floorplan, and 70% is the ceiling kept for routing
# on Metal2 to Metal5.
set placed [expr {($cell_area + $sram_area) / $free_area}]
if {$placed > 0.70} { fail [format "placed utilization is %.1f%%, over 70%%" [expr {100 * $placed}]] }
puts [format "utilization: %.1f%% placed, core %.1f um square" [expr {100 * $placed}] $core_width]

# Keep-out
set keepout [odb::Rect keepout_rect [expr {[$core xMax] - [ord::microns_to_dbu $keepout_side]}] \
  [expr {[$core yMax] - [ord::microns_to_dbu $keepout_side]}] [$core xMax] [$core yMax]]
proc covers {box rect} {
  expr {[$box xMin] <= [$rect xMin] && [$box yMin] <= [$rect yMin] && [$box xMax] >= [$rect xMax] && [$box yMax] >= [$rect yMax]}
}
# Global placement may leave cells overlapping a blockage, so cells are judged only once they sit on rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set off_rows 0
set in_keepout 0
set keepout_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || ![$inst isPlaced]} continue
  if {[$master isCore] && ([[$inst getBBox] yMin] - [$core yMin]) % $row_height} { incr off_rows }
  if {[overlaps [$inst getBBox] $keepout]} {
    incr in_keepout
    if {[$master isBlock] || $in_keepout <= 10} { lappend keepout_cells [$inst getName] }
  }
}
if {$off_rows == 0 && $in_keepout} {
  foreach name $keepout_cells { fail "$name lies in the keep-out" }
} elseif {$in_keepout} {
  foreach name $keepout_cells {
    if {[[[$block findInst $name] getMaster] isBlock]} { fail "$name lies in the keep-out" }
  }
  puts "keep-out: $in_keepout cells overlap it before legalization"
}

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} { set blocked 1 }
}
if {!$blocked} { fail "no placement blockage covers the keep-out" }
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers $box $keepout]} { set blocked 1 }
  }
  if {!$blocked} { fail "no $layer routing blockage covers the keep-out" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {Metal1 Metal2 Metal3 Metal4 Metal5} && [overlaps $box $keepout]} {
        fail "[$net getName] has [$layer getName] in the keep-out"
        break
      }
    }
  }
}

# Pads
set planned_pads {
  west {u_pad_w01_iovss u_pad_w02_vdd u_pad_w03_vss u_pad_adc_data0 u_pad_adc_data1 u_pad_adc_data2
        u_pad_adc_data3 u_pad_adc_clk u_pad_adc_data4 u_pad_adc_data5 u_pad_adc_data6 u_pad_adc_data7
        u_pad_w13_vdd u_pad_w14_vss u_pad_w15_iovdd}
  south {u_pad_s01_iovdd u_pad_s02_iovss u_pad_s03_vdd u_pad_s04_vss u_pad_s05_iovdd u_pad_s06_iovss
         u_pad_rst_n u_pad_clk u_pad_pps u_pad_s10_iovss u_pad_s11_iovdd u_pad_s12_vdd u_pad_s13_vss
         u_pad_s14_iovss u_pad_s15_iovdd}
  east {u_pad_e01_iovss u_pad_e02_vdd u_pad_e03_vss u_pad_ring_clk u_pad_ring_frame u_pad_ring_sdi
        u_pad_ring_sdo u_pad_ring_irq u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3
        u_pad_e13_iovdd u_pad_e14_iovss u_pad_e15_iovdd}
  north {u_pad_n01_iovdd u_pad_n02_iovss u_pad_n03_vdd u_pad_n04_vss u_pad_n05_iovdd u_pad_test_mode
         u_pad_scan_en u_pad_bist_en u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3
         u_pad_n13_iovss u_pad_n14_iovdd u_pad_n15_iovss}
}
set die [$block getDieArea]
set sides {west {} south {} east {} north {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                 south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set along [expr {$side in {west east} ? $y : $x}]
  dict lappend sides $side [list $along [$inst getName]]
}
foreach side {west south east north} {
  set found [lmap item [lsort -integer -index 0 [dict get $sides $side]] {lindex $item 1}]
  if {$found ne [list {*}[dict get $planned_pads $side]]} {
    fail "$side pads are in the order $found"
  }
}

# SRAMs
# Lane k's code SRAM stands on the core's west edge and its history SRAM on the east edge, both mirrored so that
# their pins face north, with row 0 on the south edge and the rows in order northwards. The result SRAM stands on
# the north edge at the west with its pins facing south.
set tolerance [ord::microns_to_dbu 1.0]
proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "SRAM $name is missing"; return "" }
  if {![$inst isPlaced]} { fail "SRAM $name is not placed" }
  return $inst
}
set previous_y ""
for {set k 0} {$k < 3} {incr k} {
  set code [macro_box u_core/u_lane$k/u_code_sram/u_macro]
  set history [macro_box u_core/u_engine/u_history$k/u_macro]
  if {$code eq "" || $history eq ""} continue
  foreach inst [list $code $history] {
    if {[$inst getOrient] ne "MX"} { fail "[$inst getName] is [$inst getOrient], not MX with its pins to the north" }
  }
  set code_box [$code getBBox]
  set history_box [$history getBBox]
  if {abs([$code_box xMin] - [$core xMin]) > $tolerance} { fail "row $k code SRAM is off the core's west edge" }
  if {abs([$history_box xMax] - [$core xMax]) > $tolerance} { fail "row $k history SRAM is off the core's east edge" }
  if {[$code_box yMin] != [$history_box yMin]} { fail "row $k SRAMs are not level" }
  if {$k == 0 && [$code_box yMin] != [$core yMin]} { fail "row 0 is off the core's south edge" }
  if {$previous_y ne "" && [$code_box yMin] <= $previous_y} { fail "row $k is not north of row [expr {$k - 1}]" }
  set previous_y [$code_box yMin]
  set channel [um [expr {[$history_box xMin] - [$code_box xMax]}]]
  if {$channel < 250.0} { fail [format "row %d channel is %.0f um" $k $channel] }
}
set result [macro_box u_core/u_result/u_sram/u_macro]
if {$result ne ""} {
  set box [$result getBBox]
  if {[$result getOrient] ne "R0"} { fail "result SRAM is [$result getOrient], not R0 with its pins to the south" }
  # It stands on the row grid, so its top may lie up to one row below the core's edge.
  set row_height [ord::microns_to_dbu 3.78]
  if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] > $row_height ||
      abs([$box xMin] - [$core xMin]) > $tolerance} {
    fail "result SRAM is not on the north edge at the west"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
}

# Scan chains
# Chains are followed from scan_in[k] through each flop's Q to the next SCD, across any buffers, until they
# reach the mux in front of scan_out[k]. They are judged once the stitching has run.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {$pin eq "SCD" || ($pin eq "A0" && [string match *u_scan_mux* [$inst getName]])} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
proc buffered_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}
set scan_flops [lmap inst [$block getInsts] {
  expr {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set stitched [llength [lmap inst $scan_flops {expr {[[$inst findITerm SCD] getNet] ne "NULL" ? 1 : [continue]}}]]
set flop_count [llength [lmap inst [$block getInsts] {expr {[string match sg13g2_*df* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
if {$flop_count != [llength $scan_flops]} { fail "[expr {$flop_count - [llength $scan_flops]}] flops are not scan flops" }
if {$stitched == 0} {
  puts "scan: [llength $scan_flops] scan flops, not stitched yet"
} else {
  set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
  set lengths {}
  set visited 0
  for {set k 0} {$k < 4} {incr k} {
    set net [[[$block findInst u_pad_scan_in$k] findITerm p2c] getNet]
    set length 0
    set tail ""
    while 1 {
      set loads [scan_loads $net]
      set flops [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
      if {[llength $flops] == 0} break
      if {[llength $flops] > 1} { fail "chain $k forks after $length flops"; break }
      set tail [[lindex $flops 0] getInst]
      if {[buffered_source [[$tail findITerm SCE] getNet]] ne $scan_enable} { fail "[$tail getName] shifts without scan_en" }
      incr length
      set net [[$tail findITerm Q] getNet]
      if {$net eq "NULL" || $length > [llength $scan_flops]} break
    }
    set ends [lmap iterm [scan_loads $net] {expr {[[$iterm getMTerm] getName] ne "SCD" ? $iterm : [continue]}}]
    set end_names [lmap iterm $ends {[$iterm getInst] getName}]
    if {[lsearch -glob $end_names *u_scan_mux$k] < 0} { fail "chain $k does not reach the mux in front of scan_out\[$k\]" }
    if {$tail ne "" && [string match *stage1* [$tail getName]]} { fail "chain $k ends on synchronizer stage [$tail getName]" }
    lappend lengths $length
    incr visited $length
  }
  if {$visited != [llength $scan_flops]} { fail "chains hold $visited of [llength $scan_flops] scan flops" }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fail "chain lengths $lengths differ by more than one" }
  puts "scan: chains of $lengths flops"
}

foreach failure $failures { puts "FAIL: $failure" }
puts "floorplan check: [expr {[llength $failures] ? "[llength $failures] failed" : "passed"}]"
exit [expr {[llength $failures] > 0}]
