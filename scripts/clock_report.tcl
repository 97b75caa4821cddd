# Skew, insertion and SRAM clock order of clk in the functional mode, at one corner

set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)

# Limits of the specification's targets, in ns
set skew_limit 0.6
set insertion_limit 3.5
set sram_margin_limit 0.0

# Views by corner
# The kit gives the SRAMs a fast view at -55 C only, which stands in at -40 C.
set views {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  puts "FAIL: no views for corner $corner"
  exit 1
}
lassign [dict get $views $corner] stdcell_view pad_view sram_view
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_libs/$stdcell_view.lib
read_liberty $platform_libs/$pad_view.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_libs/${macro}_$sram_view.lib
}
read_db $::env(CLOCK_ODB)

if {[info exists ::env(CLOCK_CASE)]} {
  source $::env(CLOCK_CASE)
}

# Parasitics
# An extracted SPEF is read before the SDC, because a load that the SDC sets ahead of it is timed wrongly.
# Placement estimates need the clocks first, since clock nets take their own wire RC.
if {$parasitics ne "placement"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
}
read_sdc constraints/twrx_func.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
}

# Clock nets without parasitics
# CTS dummy loads drive nothing, so only drivers with loads count. Port nets end on their pad cells and are
# left out.
sta::find_timing_cmd 1
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq "" || ![llength [get_property $pin clocks]]} continue
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare]} {
  fail "clock drivers without parasitics: [llength $bare], such as [lindex $bare 0]"
}

# Insertion from the clk port, on the late arrivals
# Every register and SRAM here takes the rising edge at its clock pin, and the source edge is subtracted, so an
# inverting stage would not hide behind the falling edge's half period.
set clock_port [get_full_name [get_ports clk]]
proc insertion {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  set start [$path start_path]
  if {$start eq "NULL" || [get_full_name [$start pin]] ne $::clock_port} { return "" }
  return [expr {1e9 * ([$path arrival] - [$start arrival])}]
}

# Registers on clk
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  if {[[[sta::sta_to_db_inst [sta::Pin_instance $pin]] getMaster] isBlock]} continue
  set arrival [insertion $pin]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
if {[llength $unclocked]} {
  fail "registers on clk without an arrival from the clk port: [llength $unclocked], such as [lindex $unclocked 0]"
}
if {![llength $arrivals]} {
  fail "no register on clk has an arrival"
  foreach message $failures { puts "FAIL: $message" }
  puts "CLOCK CHECK FAIL $corner"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

puts "corner $corner, mode func, parasitics [expr {$parasitics eq {placement} ? {estimated from placement} : $parasitics}]"
puts "arrivals: late (max) rising arrival at each clock pin less the clk port's edge, from vertex_worst_arrival_path_rf"
puts [format "registers on clk: %d (SRAM clock pins are judged apart)" [llength $arrivals]]
puts [format "insertion min: %.3f ns at %s" $earliest $earliest_pin]
puts [format "insertion max: %.3f ns at %s (limit %.3f ns)" $latest $latest_pin $insertion_limit]
puts [format "skew: %.3f ns (limit %.3f ns)" $skew $skew_limit]
if {$skew > $skew_limit} { fail [format "skew %.3f ns is over %.3f ns" $skew $skew_limit] }
if {$latest > $insertion_limit} { fail [format "insertion %.3f ns is over %.3f ns" $latest $insertion_limit] }

# SRAM clock pins against their read-data registers
# Each macro's read data is taken by the wrapper's read_data registers, which sit behind the wrapper's read
# clock gate. Both clock pins of the macro must arrive no later than the earliest of them.
set srams 0
set worst_margin ""
puts "SRAM                                 A_CLK   A_BIST_CLK   read data (first)   margin"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set macro [$inst getName]
  set wrapper [string range $macro 0 [expr {[string last / $macro] - 1}]]
  set macro_arrivals {}
  foreach name {A_CLK A_BIST_CLK} {
    set arrival [insertion [get_pins $macro/$name]]
    if {$arrival eq ""} {
      fail "$macro/$name has no arrival from the clk port"
      set arrival 0.0
    }
    lappend macro_arrivals $arrival
  }
  set pattern "[string map {\\ \\\\ \[ \\\[ \] \\\] * \\* ? \\?} $wrapper]/read_data\\\[*"
  set captures [lsearch -all -inline -glob -index 1 $arrivals $pattern]
  if {[llength $captures] != 64} {
    fail "$wrapper has [llength $captures] read_data registers on clk, not 64"
    if {![llength $captures]} continue
  }
  lassign [lindex [lsort -real -index 0 $captures] 0] capture capture_pin
  set margin [expr {$capture - max([lindex $macro_arrivals 0], [lindex $macro_arrivals 1])}]
  puts [format "%-34s %7.3f %10.3f %12.3f %13.3f  %s" $wrapper {*}$macro_arrivals $capture $margin \
    [file tail [file dirname $capture_pin]]]
  if {$worst_margin eq "" || $margin < $worst_margin} {
    set worst_margin $margin
    set worst_sram $wrapper
  }
  if {$margin < $sram_margin_limit} {
    fail [format "SRAM %s clock arrives %.3f ns after its read-data register" $wrapper [expr {-$margin}]]
  }
}
if {$srams != 7} { fail "$srams SRAMs found, not 7" }
if {$worst_margin ne ""} {
  puts [format "worst SRAM margin: %.3f ns at %s" $worst_margin $worst_sram]
}

foreach message $failures { puts "FAIL: $message" }
if {[llength $failures]} {
  puts "CLOCK CHECK FAIL $corner"
  exit 1
}
puts "CLOCK CHECK PASS $corner"
