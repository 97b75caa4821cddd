# Setup and hold with every clock cell derated by its own static drop

set modes {func shift bist}
set corners {slow_1p08V_125C fast_1p32V_m40C}
set work [expr {[info exists ::env(DERATE_WORK)] ? $::env(DERATE_WORK) : "build/derate"}]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  foreach failure $::failures { puts "FAIL: $failure" }
  exit [expr {[llength $::failures] > 0}]
}

# Slope table: corner and cell to the fractional delay change per mV (rise, fall) and the largest drop fitted
proc read_slopes {path} {
  set stream [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*(#|$)}]
  close $stream
  set header [split [lindex $lines 0] ,]
  set columns {}
  foreach name {cell corner rise_per_mv fall_per_mv max_drop_mv} {
    set column [lsearch -exact $header $name]
    if {$column < 0} { error "$path has no column $name" }
    lappend columns $column
  }
  set slopes {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    lassign [lmap column $columns { lindex $fields $column }] cell corner rise fall range
    if {![string is double -strict $rise] || ![string is double -strict $fall] || ![string is double -strict $range]} {
      error "$path: unreadable line '$line'"
    }
    dict set slopes $corner $cell [list $rise $fall $range]
  }
  return $slopes
}

# Voltage file: instance to voltage, and every point binned by place for the nearest-node search
proc read_voltages {path net} {
  upvar #0 nodes_$net nodes
  set stream [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*(#|$)}]
  close $stream
  set header [split [lindex $lines 0] ,]
  set columns [lmap name {Instance {X location} {Y location} Voltage} { lsearch -exact $header $name }]
  if {-1 in $columns} { error "$path is not a voltage file of analyze_power_grid" }
  set voltages {}
  set points {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    lassign [lmap column $columns { lindex $fields $column }] name x y voltage
    if {![string is double -strict $voltage] || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$path: unreadable line '$line'"
    }
    if {$name ne ""} { dict set voltages [string map {\\ {}} $name] $voltage }
    lappend points [list $x $y $voltage]
  }
  if {![llength $points]} { error "$path holds no voltages" }

  # Bins hold about four points each.
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0], 1.0)}]
  set nodes(size) [expr {max(1.0, 2.0 * $span / sqrt([llength $points]))}]
  set nodes(reach) [expr {$span + 5000.0}]
  foreach point $points {
    lassign $point x y
    lappend nodes([expr {int(floor($x / $nodes(size)))}],[expr {int(floor($y / $nodes(size)))}]) $point
  }
  return $voltages
}

proc nearest_voltage {net x y} {
  upvar #0 nodes_$net nodes
  set column [expr {int(floor($x / $nodes(size)))}]
  set row [expr {int(floor($y / $nodes(size)))}]
  set best {}
  for {set ring 0} {$ring * $nodes(size) <= $nodes(reach)} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      set step [expr {abs($i - $column) == $ring ? 1 : max(1, 2 * $ring)}]
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
        if {![info exists nodes($i,$j)]} continue
        foreach point $nodes($i,$j) {
          lassign $point px py voltage
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $voltage] }
        }
      }
    }
    # A point in the next ring can still be nearer than the best so far.
    if {$best ne "" && [lindex $best 0] <= $ring * $nodes(size)} break
  }
  if {$best eq ""} { error "no $net voltage near ($x, $y)" }
  return [lindex $best 1]
}

# Worst slack in ns, of every path group
proc worst_slack {path_delay} {
  set worst {}
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq "" || $worst > 1e20} { error "no $path_delay path in $::mode at $::corner" }
  format %.3f [expr {$worst * 1e9}]
}

# Sessions
# In this OpenROAD a session that holds several modes or corners (scenes) times only its first scene right: the
# others found no path, or paths of another mode. So every mode and corner gets a session of its own, as in
# sign-off, and this file is that session when DERATE_MODE is set.
if {![info exists ::env(DERATE_MODE)]} {

  # Inputs
  foreach name {DERATE_ODB DERATE_SPEF_SLOW DERATE_SPEF_FAST DERATE_VDD_VOLTAGE DERATE_VSS_VOLTAGE DERATE_SLOPES DERATE_SCALE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    } elseif {$name eq "DERATE_SCALE"} {
      if {![string is double -strict $::env($name)] || $::env($name) <= 0} { fail "DERATE_SCALE is not a positive number" }
    } elseif {$name in {DERATE_SPEF_SLOW DERATE_SPEF_FAST} && $::env($name) eq "placement"} {
      continue
    } elseif {![file readable $::env($name)]} {
      fail "$name: cannot read $::env($name)"
    }
  }
  if {![llength $failures]} {
    if {[catch {read_slopes $::env(DERATE_SLOPES)} slopes]} {
      fail $slopes
    } else {
      foreach corner $corners {
        if {![dict exists $slopes $corner]} { fail "$::env(DERATE_SLOPES) has no slopes at $corner" }
      }
    }
  }
  if {[llength $failures]} finish

  # One session per mode and corner, one thread each and as many at once as there are threads
  file mkdir $work
  set threads [expr {[info exists ::env(DERATE_THREADS)] ? $::env(DERATE_THREADS) : 4}]
  set waiting {}
  foreach corner $corners {
    foreach mode $modes { lappend waiting [list $mode $corner] }
  }
  set running {}
  set stopped {}
  while {[llength $waiting] || [llength $running]} {
    if {[llength $waiting] && [llength $running] < $threads} {
      set waiting [lassign $waiting next]
      lassign $next mode corner
      set ::env(DERATE_MODE) $mode
      set ::env(DERATE_CORNER) $corner
      file delete $work/${mode}_$corner.result $work/${mode}_$corner.derates
      set log $work/${mode}_$corner.log
      lappend running [list $mode $corner $log [open |[list openroad -no_init -exit -threads 1 [info script] >& $log] w]]
      continue
    }
    set running [lassign $running oldest]
    lassign $oldest mode corner log session
    if {[catch {close $session}]} {
      set stream [open $log]
      set errors [lsearch -all -inline -glob [split [read $stream] \n] {Error:*}]
      close $stream
      fail "$mode at $corner stopped: [lindex $errors end] (see $log)"
      dict set stopped $mode,$corner 1
    }
  }

  # Slack table
  puts "\nDerated timing: each clock cell's own drop at $::env(DERATE_SCALE) times the drop check's, on top of the mode's OCV\n"
  set layout "%-6s %-16s %7s %8s %10s %10s %10s %10s"
  puts [format $layout mode corner cells "drop mV" "setup OCV" derated "hold OCV" derated]
  foreach corner $corners {
    foreach mode $modes {
      set result $work/${mode}_$corner.result
      if {![file readable $result]} {
        puts [format "%-6s %-16s %s" $mode $corner "no result"]
        if {![dict exists $stopped $mode,$corner]} { fail "$result is missing" }
        continue
      }
      set stream [open $result]
      set figures [split [string trim [read $stream]] \n]
      close $stream
      set row {}
      foreach key {derated drop setup hold} {
        set values [lrange [lsearch -inline -index 0 $figures $key] 1 end]
        if {[llength $values] != 2} {
          fail "$result has no $key figure"
          set values {? ?}
        }
        lappend row {*}$values
      }
      lassign $row derated range drop beyond setup_ocv setup hold_ocv hold
      puts [format $layout $mode $corner $derated $drop $setup_ocv $setup $hold_ocv $hold]
      if {$derated eq "0"} { fail "$mode at $corner: no instance was derated" }
      if {$beyond ni {0 ?}} { fail "$mode at $corner: $beyond clock cells drop more than the $range mV that the slopes were fitted over" }
      if {[string is double -strict $setup] && $setup < 0} { fail "$mode at $corner: derated setup slack $setup ns" }
      if {[string is double -strict $hold] && $hold < 0} { fail "$mode at $corner: derated hold slack $hold ns" }
    }
  }

  # Largest derates
  foreach corner $corners {
    set derates $work/func_$corner.derates
    if {![file readable $derates]} continue
    set stream [open $derates]
    set rows [lsort -real -decreasing -index 3 [lrange [split [string trim [read $stream]] \n] 1 end]]
    close $stream
    puts "\nLargest late derates at $corner in func, of [llength $rows] clock cells\n"
    puts [format "%-60s %-15s %8s %9s %9s" instance cell "drop mV" rise fall]
    foreach line [lrange $rows 0 9] {
      lassign $line instance cell drop late_rise late_fall
      puts [format "%-60s %-15s %8.2f %9.4f %9.4f" $instance $cell $drop $late_rise $late_fall]
    }
  }
  puts ""
  finish
}

# Session for one mode and corner
set mode $::env(DERATE_MODE)
set corner $::env(DERATE_CORNER)
set scale $::env(DERATE_SCALE)
set judge_setup [string match slow_* $corner]

# Views
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views(slow_1p08V_125C) [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C \
  RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C]
set views(fast_1p32V_m40C) [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C \
  RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C]
foreach view $views($corner) {
  read_liberty [expr {[string match RM_* $view] ? $sram_libs : $platform_libs}]/$view.lib
}
read_db $::env(DERATE_ODB)
read_sdc constraints/twrx_$mode.sdc
set_propagated_clock [all_clocks]

# Slopes and drops
set slopes [dict get [read_slopes $::env(DERATE_SLOPES)] $corner]
# The drop check solves the grid at the typical corner's supply.
set supply [expr {[info exists ::env(DERATE_SUPPLY)] ? $::env(DERATE_SUPPLY) : 1.2}]
set vdd [read_voltages $::env(DERATE_VDD_VOLTAGE) VDD]
set vss [read_voltages $::env(DERATE_VSS_VOLTAGE) VSS]

# Clock cells
# The target covers the core's clock buffers, inverters, muxes and gates, so pads keep the mode's OCV. CTS
# dummy loads drive no net and so are never found here.
set block [ord::get_db_block]
set clock_cells {}
set unknown {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] || [$master isPad]} continue
    if {[dict exists $slopes [$master getName]]} {
      dict set clock_cells [[$iterm getInst] getName] [$master getName]
    } else {
      dict set unknown [$master getName] 1
    }
  }
}
if {[dict size $unknown]} { error "clock cells without slopes: [lsort [dict keys $unknown]]" }

# Parasitics
set spef [dict get [list slow_1p08V_125C $::env(DERATE_SPEF_SLOW) fast_1p32V_m40C $::env(DERATE_SPEF_FAST)] $corner]
if {$spef eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  # Sign-off writes a flat layout's SPEF with '|' as the divider, because '/' is part of the instance names.
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
  sta::set_path_divider $divider
  sta::redirect_string_begin
  read_spef $spef
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $messages
  if {[regexp {line \d+, (.* not found)} $messages -> lost]} { error "$spef does not fit the database: $lost" }
}

# Slack with the mode's OCV alone
set setup_ocv [expr {$judge_setup ? [worst_slack max] : "-"}]
set hold_ocv [worst_slack min]

# Derates
# An instance derate replaces the mode's global one rather than multiplying it, so the 5% OCV is put back in.
set ocv_late 1.05
set ocv_early 0.95
set by_node 0
set largest_drop 0.0
set beyond 0
set range {}
set derates [open $work/${mode}_$corner.derates w]
puts $derates "instance\tcell\tdrop_mv\tlate_rise\tlate_fall\tearly_rise\tearly_fall"
dict for {name cell} $clock_cells {
  set plain [string map {\\ {}} $name]
  set voltages {}
  foreach net {VDD VSS} table [list $vdd $vss] {
    if {[dict exists $table $plain]} {
      lappend voltages [dict get $table $plain]
    } else {
      set box [[$block findInst $name] getBBox]
      lappend voltages [nearest_voltage $net [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      incr by_node
    }
  }
  lassign $voltages at_vdd at_vss
  if {$at_vdd > $supply + 0.001 || $at_vss < -0.001} {
    error "$plain sits at $at_vdd V and $at_vss V, outside a supply of $supply V"
  }
  set drop_mv [expr {$scale * 1000.0 * ($supply - $at_vdd + $at_vss)}]
  lassign [dict get $slopes $cell] rise_slope fall_slope fitted
  set largest_drop [expr {max($largest_drop, $drop_mv)}]
  set range [expr {$range eq "" ? $fitted : min($range, $fitted)}]
  if {$drop_mv > $fitted} { incr beyond }
  set rise [expr {1.0 + $rise_slope * $drop_mv}]
  set fall [expr {1.0 + $fall_slope * $drop_mv}]
  set instance [get_cells $name]
  set_timing_derate -cell_delay -late -rise [expr {$ocv_late * $rise}] $instance
  set_timing_derate -cell_delay -late -fall [expr {$ocv_late * $fall}] $instance
  set_timing_derate -cell_delay -early -rise [expr {$ocv_early * $rise}] $instance
  set_timing_derate -cell_delay -early -fall [expr {$ocv_early * $fall}] $instance
  puts $derates [format "%s\t%s\t%.3f\t%.5f\t%.5f\t%.5f\t%.5f" $plain $cell $drop_mv [expr {$ocv_late * $rise}] \
    [expr {$ocv_late * $fall}] [expr {$ocv_early * $rise}] [expr {$ocv_early * $fall}]]
}
close $derates
puts "[dict size $clock_cells] clock cells derated, $by_node supply pins taken at the nearest node"

# Derated slack
set setup [expr {$judge_setup ? [worst_slack max] : "-"}]
set hold [worst_slack min]
report_checks -path_delay min -format end -group_path_count 1
report_checks -path_delay min -fields {slew cap} -digits 3
if {$judge_setup} {
  report_checks -path_delay max -format end -group_path_count 1
  report_checks -path_delay max -fields {slew cap} -digits 3
}

set result [open $work/${mode}_$corner.result w]
puts $result "derated [dict size $clock_cells] [expr {$range eq "" ? "-" : $range}]"
puts $result [format "drop %.2f %d" $largest_drop $beyond]
puts $result "setup $setup_ocv $setup"
puts $result "hold $hold_ocv $hold"
close $result
