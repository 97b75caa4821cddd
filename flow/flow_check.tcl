# CI checks on the placed database: constraints by mode, supplies and macros

set mode $::env(CHECK_MODE)
set failures {}

# Views
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach view [list $platform_libs/sg13g2_stdcell_slow_1p08V_125C $platform_libs/sg13g2_io_slow_1p08V_3p0V_125C \
                   $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C \
                   $sram_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C] {
  read_liberty $view.lib
}
read_db $::env(PLACED_ODB)

# Names
# A name in the SDC that matches nothing is only a warning to the reader, so the warnings are caught and counted.
sta::redirect_string_begin
read_sdc constraints/twrx_$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {not found|matched no|no .* match} $line]} {
    lappend failures "$mode: $line"
  }
}

# Endpoints and clocks
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  lappend failures "$mode: [lindex $problem 0] [lrange $problem 1 12]"
}

# Supplies and macros
# These do not depend on the mode, so only the flow's own constraints session runs them.
if {$mode eq "flow"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unconnected 0
  set macros {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      }
    }
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {$unconnected > 10} { lappend failures "$unconnected supply pins are unconnected" }

  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
      lappend failures "$net grid is not connected: $result"
    }
  }

  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }
}

foreach failure $failures { puts "FAIL: $failure" }
puts "flow check ($mode): [expr {[llength $failures] ? "[llength $failures] failed" : "passed"}]"
exit [expr {[llength $failures] > 0}]
