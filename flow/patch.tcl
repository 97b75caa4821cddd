# Slew and load misses left after the ECO rounds

# The rounds' repair_design judges a rerouted net by its Steiner estimate, so a long net can end just over a
# limit once routed. On eco-28 one write-data net into a history SRAM read 0.600 ns against the SRAM input's
# 0.595 ns in five rounds running (u_core/u_engine/u_history2/u_macro/A_DIN[35], driven by a buf_8 430 um away
# that an earlier repair had placed beside its register). A pass reads the slew and load reports of the
# measurement before it. Each SRAM input pin over its slew limit gets a buf_4 beside it, so that the long wire
# ends at a cell input (limit 2.5 ns) and the SRAM pin sees a short stub. Each driver over its load limit gets
# a buf_8 beside it that drives its net, so that the driver sees a short stub. Only the nets that a pass
# splits are routed again, and nothing else changes.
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
puts "Patch $pass: [llength $loads] SRAM input pins over their slew limit, [llength $drivers] drivers over their\
  load limit"

if {[llength $loads] + [llength $drivers] > 0} {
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
