# Band-trunk tree of the core clock
# The SRAM rows leave the vertical layers open only in the middle channel, so a tree net whose driver and
# leaves lie on opposite sides of a row is routed round the row's end: on route-17 such nets put up to 0.5 ns of
# wire into the latest registers. Here each band of logic between two rows gets a tree of its own, built by the
# tree builder from a tap buffer in the channel, and our own trunk runs up the channel from the clk pad to the
# taps. Every tap sits the same number of trunk buffers below the pad. Bands are cut at the rows' middles, so a
# register in the channel beside a row joins the band nearer to it.

# Trunk buffers a net's length apart at most
set ::twrx_trunk_step [ord::microns_to_dbu 400.0]

# A buffer is named after its output net with _buf added: where a net and an instance share a name, OpenSTA
# reads the net's internal SPEF nodes as the instance's pins, and the driver goes unannotated.
proc twrx_new_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buf]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

# Repeaters on a straight run from (x1, y1) to (x2, y2), the last one at the far end; returns its output net.
proc twrx_trunk_run {master prefix input x1 y1 x2 y2} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set steps [expr {max(1, int(ceil(double($length) / $::twrx_trunk_step)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set net [twrx_new_clock_buffer $master ${prefix}_$step $net \
      [expr {round($x1 + $fraction * ($x2 - $x1))}] [expr {round($y1 + $fraction * ($y2 - $y1))}]]
  }
  return $net
}

proc twrx_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc twrx_build_band_trunk {pad_name master_name sram_master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set sram_master [[ord::get_db] findMaster $sram_master_name]
  set core [$block getCoreArea]

  # Core clock net: the pad's core-side output
  set root ""
  foreach iterm [[$block findInst $pad_name] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set root [$iterm getNet]
    }
  }
  if {$root eq ""} {
    error "clock bands: $pad_name drives no net"
  }
  set pad_x 0
  set pad_y 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found pad_x pad_y
    }
  }

  # Rows and channel
  # The lane rows are the 512-word SRAMs. The channel lies between the west and east columns.
  set rows {}
  set west_edge [$core xMin]
  set east_edge [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *512x64* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
    if {[$box xMin] == [$core xMin]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  set channel_x [expr {($west_edge + $east_edge) / 2}]
  set cuts {}
  foreach bottom [lrange [lsort -integer [dict keys $rows]] 1 end] {
    lappend cuts [expr {($bottom + [dict get $rows $bottom]) / 2}]
  }
  set band_count [expr {[llength $cuts] + 1}]

  # Loads by band
  # SRAM clock pins are kept apart: they take a branch of their own from the trunk above the tap (below).
  for {set band 0} {$band < $band_count} {incr band} {
    dict set loads $band {}
    dict set sram_pins $band {}
    dict set ys $band {}
  }
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set band 0
    foreach cut $cuts {
      if {$y > $cut} { incr band }
    }
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend sram_pins $band $iterm
    } else {
      dict lappend loads $band $iterm
      dict lappend ys $band $y
    }
  }

  # Trunk
  # From the pad a run of repeaters reaches the channel at the middle band's tap height, where the trunk's
  # centre buffer stands. From there each band's branch buffer stands halfway to its tap, the middle band's
  # beside the centre, so every tap lies three trunk buffers below the centre.
  set tap_ys {}
  for {set band 0} {$band < $band_count} {incr band} {
    lappend tap_ys [twrx_median [dict get $ys $band]]
  }
  set middle [expr {$band_count / 2}]
  set centre_y [lindex $tap_ys $middle]
  set centre [twrx_trunk_run $master clk_trunk $root $pad_x $pad_y $channel_x $centre_y]
  set taps {}
  for {set band 0} {$band < $band_count} {incr band} {
    set tap_y [lindex $tap_ys $band]
    set branch_y [expr {($centre_y + $tap_y) / 2}]
    set branch [twrx_new_clock_buffer $master clk_band${band}_branch $centre $channel_x $branch_y]
    set tap [twrx_new_clock_buffer $master clk_band${band}_tap $branch $channel_x $tap_y]
    lappend taps [$tap getName]
    foreach iterm [dict get $loads $band] {
      $iterm disconnect
      $iterm connect $tap
    }

    # SRAM branch
    # A channel buffer beside the tap drives one buffer at each SRAM's clock pins, so the SRAMs take the clock
    # two buffers below the branch, where the registers that read their data are the tap's tree deeper.
    if {![llength [dict get $sram_pins $band]]} continue
    set sram_feed [twrx_new_clock_buffer $master clk_band${band}_sram $branch $channel_x \
      [expr {$tap_y + 4 * [$master getHeight]}]]
    set macros {}
    foreach iterm [dict get $sram_pins $band] {
      dict lappend macros [[$iterm getInst] getName] $iterm
    }
    foreach {macro pins} $macros {
      lassign [twrx_group_centre $pins] x y
      set inst [$block findInst $macro]
      set box [$inst getBBox]
      # The buffer stands just outside the macro's halo on the pins' side.
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + [ord::microns_to_dbu 12.0]}]
      } else {
        set y [expr {[$box yMin] - [ord::microns_to_dbu 12.0] - [$sram_master getHeight]}]
      }
      twrx_drive_group $sram_master "${macro}_clkbuf0" "${macro}_clk0" $sram_feed $pins \
        [expr {$x - [$sram_master getWidth] / 2}] $y
    }
  }
  global_connect
  puts "Clock bands: $band_count bands cut at [lmap cut $cuts {ord::dbu_to_microns $cut}] um, taps [join $taps { }]"
  for {set band 0} {$band < $band_count} {incr band} {
    puts [format "Clock band %d: tap at (%.1f, %.1f) um, %d loads, %d SRAM clock pins" $band \
      [ord::dbu_to_microns $channel_x] [ord::dbu_to_microns [lindex $tap_ys $band]] \
      [llength [dict get $loads $band]] [llength [dict get $sram_pins $band]]]
  }
  return $taps
}

# Subtrees balanced
# The tree builder gives each band the depth that its sinks need, so the bands' arrivals differ by whole
# buffers. Below each tap it also builds two trees, one for the clock gates and one for the free registers, and
# the gated registers then see the clock a gate's delay (0.2 to 0.3 ns at the slow corner) after the free ones
# (cts-22a: 0.59 ns across band 0). So the subtrees below a net are balanced: the subtree whose registers' middle
# arrival (halfway between its earliest and latest) is earliest takes a buffer in front of its root, as long as
# it lies more than half a buffer's delay ahead of the latest, judged on placement estimates. This is done below
# each tap, then between the taps.
proc twrx_clock_arrivals {} {
  sta::find_timing_cmd 1
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [twrx_pin_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals [string map {\\ ""} [get_full_name $pin]] $arrival
    }
  }
  return $arrivals
}

# Arrivals at the registers below a net, through buffers, inverters and clock gates
proc twrx_tree_arrivals {net arrivals} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $arrivals $name]} {
        lappend found [dict get $arrivals $name]
        continue
      }
      # The test clock muxes lead to other clocks' trees.
      if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]] &&
          ![string match sg13g2_slgcp_* [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -real $found]
}

# A buffer between a cell's input pin and its net, beside the cell
proc twrx_buffer_in_front {inst pin_name master name} {
  set input [$inst findITerm $pin_name]
  lassign [$inst getLocation] x y
  set net [twrx_new_clock_buffer $master $name [$input getNet] [expr {$x + [$master getWidth]}] $y]
  $input disconnect
  $input connect $net
}

# Estimates for the balance: placement after the tree, global routes in the routing stage, where each new
# buffer is routed incrementally before the next measurement.
set ::twrx_clock_estimate placement

proc twrx_balance_subtrees {net_name master_name max_buffers} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  for {set added 0} {$added <= $max_buffers} {incr added} {
    estimate_parasitics -$::twrx_clock_estimate
    set clock_arrivals [twrx_clock_arrivals]
    set roots {}
    set middles {}
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set root [$iterm getInst]
      if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
      set arrivals [twrx_tree_arrivals [[$root findITerm X] getNet] $clock_arrivals]
      if {![llength $arrivals]} continue
      set low [lindex $arrivals 0]
      set high [lindex $arrivals end]
      lappend roots $root
      lappend middles [expr {($low + $high) / 2}]
      puts [format "Clock subtree %s below %s: %d registers, %.3f to %.3f ns" [$root getName] $net_name \
        [llength $arrivals] $low $high]
    }
    if {$added == $max_buffers || [llength $roots] < 2} break
    set early [lsearch -exact $middles [tcl::mathfunc::min {*}$middles]]
    set gap [expr {[tcl::mathfunc::max {*}$middles] - [lindex $middles $early]}]
    # A buf_8 with its short wire adds about 0.1 ns at the slow corner.
    if {$gap < 0.06} break
    set root [lindex $roots $early]
    if {$::twrx_clock_estimate eq "global_routing"} {
      global_route -start_incremental
    }
    twrx_buffer_in_front $root A $master "[[[$root findITerm X] getNet] getName]_delay$added"
    if {$::twrx_clock_estimate eq "global_routing"} {
      detailed_placement
      global_route -end_incremental -allow_congestion
    }
    puts [format "Clock subtree %s: buffer in front, %.3f ns ahead of the latest" [$root getName] $gap]
  }
  global_connect
}

proc twrx_balance_bands {master_name max_buffers} {
  set block [ord::get_db_block]
  for {set band 0} {[$block findNet clk_band${band}_tap] ne "NULL"} {incr band} {
    twrx_balance_subtrees clk_band${band}_tap $master_name $max_buffers
  }
  # The taps hang on their branch buffers, so the bands are balanced at the branches' common net.
  set centre [[[$block findInst clk_band0_branch_buf] findITerm A] getNet]
  twrx_balance_subtrees [$centre getName] $master_name $max_buffers
}

# Registers on upper tree nets
# The tree builder hangs some registers on nets that also drive the next level's buffers, where they take the
# clock a buffer early and with a long net's slew. They are grouped by place, eight at most within 60 um, and
# each group gets a leaf buffer of its own.
proc twrx_leaf_upper_registers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set moved 0
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst_master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$inst_master getName]]} {
        # The tree builder's dummy loads drive nothing.
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          incr buffers
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" &&
                ([$inst_master isSequential] || [string match sg13g2_slgcp_* [$inst_master getName]])} {
        lappend registers $iterm
      }
    }
    if {!$buffers || ![llength $registers]} continue
    set index 0
    foreach group [twrx_sink_groups $registers 8 [ord::microns_to_dbu 60.0]] {
      lassign [twrx_group_centre $group] x y
      set name "[$net getName]_leaf$index"
      twrx_drive_group $master ${name}_buf $name $net $group [expr {$x - [$master getWidth] / 2}] $y
      incr index
      incr moved [llength $group]
    }
    incr leaves $index
  }
  global_connect
  puts "Clock leaves: $moved registers moved off upper tree nets onto $leaves leaf buffers ($master_name)"
}
