# Reset distribution trees

# Each reset synchronizer drives every register of its domain, up to 3,600 reset pins in the core. Left to
# repair_design, such a net becomes a chain of small fanout buffers: on route-17 the core reset passed nine of
# them, mostly size 1 at up to 1.28 ns a stage, and missed recovery by 0.224 ns. Each reset net is built here
# as a tree instead. Its loads are split by location into groups of eight at most, each group is driven by a
# buffer at its centre, and the buffers are grouped again in the same way until eight or fewer remain, under
# one root buffer that the synchronizer drives. Buffers already on the net are taken out first, so that the
# same procedure rebuilds a routed design's tree in the ECO stage.
set ::twrx_reset_nets {
  u_core/core_rst_n
  u_core/sample_rst_n
  u_core/ring_rst_n
  u_core/fifo_write_rst_n
  u_core/fifo_read_rst_n
}

# Recursive halving along the longer side of the loads' bounding box, into groups of eight at most
proc split_loads {iterms} {
  if {[llength $iterms] <= 8} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1]] [split_loads [lrange $sorted $half end]]]
}

proc twrx_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc twrx_signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

# Loads of a net below any buffers, which are removed with their nets
proc twrx_collapse_buffers {net} {
  set block [$net getBlock]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![twrx_is_buffer $inst] || [$inst isDoNotTouch]} {
      lappend loads $iterm
      continue
    }
    set output_net [[twrx_signal_iterm $inst 1] getNet]
    if {$output_net ne "NULL"} {
      set below [twrx_collapse_buffers $output_net]
      foreach load $below {
        $load disconnect
        $load connect $net
      }
      lappend loads {*}$below
      odb::dbNet_destroy $output_net
    }
    odb::dbInst_destroy $inst
  }
  return $loads
}

proc twrx_place_at_centre {inst iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2)}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2)}]
  $inst setPlacementStatus PLACED
}

proc twrx_build_reset_tree {net_name leaf_master upper_master root_master} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "reset net $net_name not found"
  }
  set prefix [string map {/ _} $net_name]_tree
  set libs [ord::get_db]
  set masters [dict create]
  foreach role {leaf upper root} name [list $leaf_master $upper_master $root_master] {
    set master [$libs findMaster $name]
    if {$master eq "NULL"} { error "buffer $name not found" }
    dict set masters $role $master
  }

  set all_loads [twrx_collapse_buffers $net]
  # Data loads
  # A reset level is also sampled as data: the ring's and the ADC interface's ready synchronizers take it on
  # their first stage, under the synchronizers' 5 ns bound. At a tree's leaves such a pin saw the whole tree:
  # on eco-20 the core reset reached u_core/u_ring/u_core_ready_sync 4.88 ns after the edge (setup -0.251 ns
  # at slow), through a root 700 um away, though the synchronizer stands 90 um from the reset synchronizer.
  # Every pin other than a register's RESET_B is therefore driven through a buf_8 beside the net's driver.
  # Antenna diodes stay with the reset pins that they sit beside. A net with no reset pin keeps its loads.
  set loads {}
  set data {}
  foreach iterm $all_loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "RESET_B" || $master eq "sg13g2_antennanp"} {
      lappend loads $iterm
    } else {
      lappend data $iterm
    }
  }
  if {![llength $loads]} {
    puts "Reset tree $net_name: no reset pins, [llength $data] loads kept on the net"
    return
  }
  if {[llength $data]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set buffer [odb::dbInst_create $block [$libs findMaster sg13g2_buf_8] ${prefix}_data]
    set data_net [odb::dbNet_create $block ${prefix}_data]
    twrx_place_at_centre $buffer [expr {$driver eq "" ? $data : [list $driver]}]
    foreach iterm $data {
      $iterm disconnect
      $iterm connect $data_net
    }
    [twrx_signal_iterm $buffer 1] connect $data_net
    [twrx_signal_iterm $buffer 0] connect $net
    puts "Reset tree $net_name: [llength $data] data loads on ${prefix}_data:\
      [lmap iterm $data { $iterm getName }]"
  }
  set sinks [llength $loads]
  set current $loads
  set level 0
  set buffers 0
  while {[llength $current] > 8} {
    set next {}
    set index 0
    foreach group [split_loads $current] {
      set name ${prefix}_$level\_$index
      set buffer [odb::dbInst_create $block [dict get $masters [expr {$level == 0 ? "leaf" : "upper"}]] $name]
      set group_net [odb::dbNet_create $block $name]
      twrx_place_at_centre $buffer $group
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      [twrx_signal_iterm $buffer 1] connect $group_net
      set input [twrx_signal_iterm $buffer 0]
      $input connect $net
      lappend next $input
      incr index
      incr buffers
    }
    set current $next
    incr level
  }

  set root [odb::dbInst_create $block [dict get $masters root] ${prefix}_root]
  set root_net [odb::dbNet_create $block ${prefix}_root]
  twrx_place_at_centre $root $current
  foreach iterm $current {
    $iterm disconnect
    $iterm connect $root_net
  }
  [twrx_signal_iterm $root 1] connect $root_net
  [twrx_signal_iterm $root 0] connect $net
  incr buffers
  puts "Reset tree $net_name: $sinks loads, [expr {$level + 1}] levels, $buffers buffers"
}

proc twrx_build_reset_trees {} {
  foreach net_name $::twrx_reset_nets {
    twrx_build_reset_tree $net_name sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  }
}
