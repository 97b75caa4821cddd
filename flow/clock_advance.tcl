# Clock pins moved up the tree
# A clock pin moves from the net of the buffer that drives it to that buffer's input net, one buffer earlier,
# as many times as asked. A buffer left with no load goes too.

proc twrx_advance_clock_pin {pin levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      puts "Clock advance: [[$pin getInst] getName]/[[$pin getMTerm] getName] stops after $level of $levels levels"
      return $level
    }
    set upstream [[$driver findITerm A] getNet]
    $pin disconnect
    $pin connect $upstream
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  return $levels
}

# A new clock buffer at (x, y), fed from net, drives the given pins on a clock net of its own.
proc twrx_drive_group {master buffer_name net_name net pins x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  return $buffer
}

# Test clocks through the clock muxes
# In test mode each clock mux passes clk from a leaf of the core tree, and the ADC and ring trees behind it then
# clock their registers up to 1.5 ns after the core registers, which scan shift and capture between the domains
# must meet as hold. Each mux's clk input moves up the core tree, one buffer at a time, until the median arrival
# behind the mux is no later than the core registers' median.

proc twrx_mux_registers {mux} {
  set registers {}
  set nets [list [[$mux findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

proc twrx_median_insertion {pins} {
  sta::find_timing_cmd 1
  set arrivals {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    lappend arrivals [expr {1e9 * [$path arrival]}]
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}

proc twrx_balance_test_clocks {} {
  set block [ord::get_db_block]
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match *_clock_mux/u_mux [$inst getName]]} {
      lappend muxes $inst
    }
  }

  # Core registers are those behind no mux. Database names escape the brackets of bus bits and the timer's
  # don't, so pins are found by name with find_pin and compared without the escapes: get_pins took each
  # escaped name as a pattern, and 275 bus registers behind the muxes went uncounted (run-22).
  set behind {}
  foreach mux $muxes {
    foreach name [twrx_mux_registers $mux] {
      dict set behind [string map {\\ ""} $name] 1
    }
  }
  set core_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $behind [get_full_name $pin]]} {
      lappend core_pins $pin
    }
  }

  # The core median hardly moves as the muxes move, so it is measured once.
  set_case_analysis 1 [get_ports test_mode]
  estimate_parasitics -placement
  set core [twrx_median_insertion $core_pins]
  foreach mux $muxes {
    set mux_pins [lmap name [twrx_mux_registers $mux] { sta::find_pin $name }]
    set a1 [$mux findITerm A1]
    for {set level 0} {$level < 12} {incr level} {
      if {$level > 0} {
        estimate_parasitics -placement
      }
      set test [twrx_median_insertion $mux_pins]
      puts [format "Test clock: %s level %d core median %.3f ns, behind the mux (%d registers) %.3f ns" \
        [$mux getName] $level $core [llength $mux_pins] $test]
      if {$test <= $core} break
      # The mux input never joins a net that already has the fanout limit's 8 loads.
      set driver ""
      foreach iterm [[$a1 getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [twrx_net_loads [[$driver findITerm A] getNet]] >= 8} break
      if {[twrx_advance_clock_pin $a1 1] == 0} break
    }
  }
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
}

# Clock nets over the fanout limit
# Where the tree's branches are shorter than the distance between buffers, the tree builder hangs every
# cluster buffer on the root: the ADC and ring roots each drive 32. Such a net's loads are grouped by place
# into eights, and each group gets a buffer of its own. Every load then sits one buffer deeper, so the branch
# stays balanced. Nets that also drive registers or SRAMs are left alone, since a new level under part of them
# would skew it.
proc twrx_split_clock_fanout {buffer_master limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set uniform 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set uniform 0
      }
    }
    if {[llength $loads] <= $limit || !$uniform} continue
    set index 0
    foreach group [twrx_sink_groups $loads $limit [ord::microns_to_dbu 100000]] {
      set name "[$net getName]_split$index"
      twrx_drive_group $master ${name}_buf $name $net $group {*}[twrx_group_centre $group]
      incr index
    }
    puts "Clock fanout: [$net getName] split into $index groups of [llength $loads] loads"
    incr split
  }
  global_connect
  return $split
}

# Early leaves
# A leaf buffer whose registers all see the clock well before the core's median gets a buffer in front of it,
# which holds its whole group back by one buffer's delay. The SRAMs' clock nets are left alone: on cts-16 this
# step held back six of the seven SRAMs' own clock buffers, which undid their advance, and the lane 2 code SRAM
# was then clocked 0.20 ns after its read-data registers once routed (signoff-16).
proc twrx_trim_early_leaves {buffer_master spread} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set behind {}
  foreach inst [$block getInsts] {
    if {[string match *_clock_mux/u_mux [$inst getName]]} {
      foreach name [twrx_mux_registers $inst] {
        dict set behind [string map {\\ ""} $name] 1
      }
    }
  }
  # SRAM clock pins take no part: their nets are meant to be early (twrx_build_band_trunk in clock_bands.tcl).
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {A_CLK A_BIST_CLK} {
      dict set behind "[$inst getName]/$pin_name" 1
    }
  }
  set arrival {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $behind $name]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      dict set arrival $name [expr {1e9 * [$path arrival]}]
    }
  }
  set all [lsort -real [dict values $arrival]]
  set median [lindex $all [expr {[llength $all] / 2}]]

  set held 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set times {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $arrival $name]} {
        lappend times [dict get $arrival $name]
      }
    }
    if {$driver eq "" || ![llength $times] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    if {[tcl::mathfunc::max {*}$times] >= $median - $spread} continue
    set input [$driver findITerm A]
    set upstream [$input getNet]
    set name "[$driver getName]_hold"
    set buffer [odb::dbInst_create $block $master ${name}_buf]
    set between [odb::dbNet_create $block $name]
    $between setSigType CLOCK
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $between
    $input disconnect
    $input connect $between
    incr held
  }
  global_connect
  puts [format "Early clock leaves: %d held back by a buffer (registers' median %.3f ns)" $held $median]
  estimate_parasitics -placement
}

# SRAMs still late
# An SRAM's own branch can still come late: on route-16 the result SRAM, at the core's north edge, was clocked
# 0.21 ns after its read-data registers at the slow corner, two buffers up its leaf. Once the tree's other
# edits are made, each SRAM whose clock pins arrive less than the margin ahead of the earliest of its wrapper's
# read_data registers has its own buffer's input moved one more buffer up the tree, at most max_levels times,
# and never onto a net that already has fanout_limit loads. Placement estimates at this step read the SRAMs'
# clocks earlier than extraction does once routed: cts-16's tree, measured so, had the lane 2 code SRAM 0.15 ns
# and the result SRAM 0.06 ns ahead of their first read-data registers, and route-16 had them 0.20 and 0.21 ns
# behind; the margin allows for that.
proc twrx_pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {1e9 * [$path arrival]}]
}

proc twrx_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc twrx_advance_late_srams {margin max_levels fanout_limit} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set clock_pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    set wrapper [string range $macro 0 [expr {[string last / $macro] - 1}]]
    set captures {}
    foreach pin $clock_pins {
      set name [string map {\\ ""} [get_full_name $pin]]
      if {[string first "$wrapper/read_data\[" $name] == 0} { lappend captures $pin }
    }
    if {![llength $captures]} continue
    # The SRAM's own buffer drives both clock pins (twrx_build_band_trunk in clock_bands.tcl).
    set driver ""
    foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match *_clkbuf* [$driver getName]]} continue
    set input [$driver findITerm A]
    for {set level 0} {1} {incr level} {
      set capture [tcl::mathfunc::min {*}[lmap pin $captures { twrx_pin_arrival $pin }]]
      set sram [tcl::mathfunc::max {*}[lmap name {A_CLK A_BIST_CLK} { twrx_pin_arrival [get_pins $macro/$name] }]]
      puts [format "SRAM clock: %s +%d levels, SRAM %.3f ns, first of %d read-data registers %.3f ns" $wrapper \
        $level $sram [llength $captures] $capture]
      if {$capture - $sram >= $margin || $level >= $max_levels} break
      # The buffer one level up drives the net that the SRAM's buffer would join.
      set upstream_driver ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set upstream_driver [$iterm getInst] }
      }
      if {$upstream_driver eq "" || ![string match sg13g2_buf_* [[$upstream_driver getMaster] getName]]} break
      if {[twrx_net_loads [[$upstream_driver findITerm A] getNet]] >= $fanout_limit} {
        puts "SRAM clock: $wrapper stays, the net one level up already has $fanout_limit loads"
        break
      }
      if {[twrx_advance_clock_pin $input 1] == 0} break
      estimate_parasitics -placement
      sta::find_timing_cmd 1
    }
  }
}
