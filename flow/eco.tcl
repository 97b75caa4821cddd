# One ECO round on the routed die: repair on extracted parasitics, then route what changed

# A session either measures a database (ECO_OUTPUT empty) or repairs one on the parasitics that the previous
# session extracted (ECO_PARASITICS), writes the result and then measures that.
set stage $::env(ECO_STAGE)
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : ""}]
set reports $::env(REPORTS_DIR)
set started [clock seconds]

proc elapsed {} {
  return "[expr {([clock seconds] - $::started) / 60}] min"
}

# Libraries and database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Constraints
# The flow SDC is read with the tree built, as in the repair after clock tree synthesis, so that the clock
# muxes get their generated clocks and every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The synchronizers' 5 ns bounds name flop pins, which exist once scan is in, so the ECO reads them as sign-off
# does. Without them the rounds saw the core reset's path into the ring's ready synchronizer under the 8 ns
# bound between domains, and left it at -0.251 ns (signoff-20).
source [file join [file dirname $::env(SDC_FILE)] twrx_synchronizers.sdc]
set_propagated_clock [all_clocks]

# Via resistance and estimates
# The technology LEF gives every cut about 2 ohm. Extraction takes the kit's values, so that it matches
# sign-off's, and the estimates for rerouted nets take the flow's parasitics (the kit's cuts, and wire
# capacitance scaled per corner as sign-off scales it).
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
source $::env(LAYER_PARASITICS_FILE)

# Extraction
# One OpenRCX model serves both corners. Sign-off scales its capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, and keeps the resistance, so the same factors are applied here before each SPEF is
# written. Note that extract_parasitics reorders every wire of the block, and the detailed router then reads
# some turns at SRAM pins as diagonal segments (DRT-1010). A session therefore extracts only once its database
# has been written.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cap_scale {slow 1.12 fast 0.88}

proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  set applied 1.0
  foreach corner $::env(CORNERS) {
    set factor [dict get $::cap_scale $corner]
    adjust_rc -cc_factor [expr {$factor / $applied}] -gndc_factor [expr {$factor / $applied}]
    set applied $factor
    write_spef ${prefix}_$corner.spef
  }
}

proc read_corners {prefix} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Figures
# The output pads' outside pins carry the board loads, which lie beyond the pads' own Liberty limits and are
# judged against their delay tables instead, so they are left out of the slew and load counts. Antenna diodes
# are left out of the fanout count, and so are tie cells, whose outputs never switch.
set pad_pins {u_pad_ring_sdo/pad u_pad_ring_irq/pad u_pad_scan_out*/pad}

# The odb pin of a timer pin name
proc odb_iterm {pin} {
  set split [string last / $pin]
  set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $pin 0 $split-1]]]
  if {$inst eq "NULL"} { return "" }
  set iterm [$inst findITerm [string range $pin $split+1 end]]
  if {$iterm eq "NULL"} { return "" }
  return $iterm
}

proc limit_violators {check} {
  set file $::env(OBJECTS_DIR)/eco_$check.rpt
  report_check_types -$check -violators -max_count 1000000 -no_line_splits > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [lindex $line 0]
    set excepted 0
    foreach pattern $::pad_pins {
      if {[string match $pattern $pin]} { set excepted 1 }
    }
    if {!$excepted} { lappend pins $pin }
  }
  close $stream
  return [lsort -unique $pins]
}

proc fanout_violators {} {
  set drivers {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [$master getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$driver eq "" || $loads <= 8} continue
    set master [[$driver getInst] getMaster]
    if {![$master isPad] && ![string match sg13g2_tie* [$master getName]]} {
      lappend drivers [$driver getName]
    }
  }
  return $drivers
}

proc worst_by_role {path_delay roles} {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 1.0] {
    if {[$end check_role] ni $roles} continue
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return "none" }
  return [format %.3f [expr {$worst * 1e9}]]
}

proc slack_summary {} {
  set line ""
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      append line [format " %s_%s %.3f" $check $corner [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
    }
  }
  append line [format " setup_tns %.2f hold_tns %.2f" [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  return $line
}

# The misses that the patch stage after the rounds clears (flow/patch.tcl): SRAM input pins over their slew
# limit, and cell outputs other than pads over their load limit. The rules that stop the rounds and keep one
# (ECO_MET and ECO_KEEP in flow/eco.mk) allow these and no other slew or load miss.
proc patched_slew_pins {pins} {
  set patched {}
  foreach pin $pins {
    set iterm [odb_iterm $pin]
    if {$iterm eq ""} continue
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [$iterm isInputSignal]} { lappend patched $pin }
  }
  return $patched
}

proc patched_load_pins {pins} {
  set patched {}
  foreach pin $pins {
    set iterm [odb_iterm $pin]
    if {$iterm eq ""} continue
    if {![[[$iterm getInst] getMaster] isPad] && [$iterm isOutputSignal]} { lappend patched $pin }
  }
  return $patched
}

proc report_figures {stage} {
  set line "$stage:[slack_summary]"
  append line " recovery [worst_by_role max recovery] removal [worst_by_role min removal]"
  set slew [limit_violators max_slew]
  set cap [limit_violators max_capacitance]
  set fanout [fanout_violators]
  append line " slew [llength $slew] cap [llength $cap] fanout [llength $fanout]"
  append line " slew_sram [llength [patched_slew_pins $slew]] cap_cells [llength [patched_load_pins $cap]]"
  puts "ECO figures $line"
  set stream [open $::reports/eco_figures.txt a]
  puts $stream $line
  close $stream
  set report $::reports/eco_$stage.rpt
  report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay max -group_path_count 20 -format end -scenes slow >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  puts "Slew violators: [lrange $slew 0 19]"
  puts "Load violators: [lrange $cap 0 19]"
  puts "Fanout violators: [lrange $fanout 0 19]"
}

# Clock drivers over the fanout limit
# Repair leaves clock nets alone, and the tree builder left some roots driving 16 or 32 buffers against
# Liberty's limit of 8. Each such driver is cloned beside its loads, split into groups of 8 at most by halving
# along the longer side (split_loads, from the reset trees), and every clone takes the same input, so the tree
# keeps its depth.
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] legalize.tcl]

proc split_clock_driver {inst} {
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set input [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} { return 0 }
  set groups [split_loads $loads]
  set count 0
  foreach group [lrange $groups 1 end] {
    incr count
    set clone [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_split$count]
    set clone_net [odb::dbNet_create $::block [$net getName]_split$count]
    $clone_net setSigType [$net getSigType]
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $clone setPlacementStatus PLACED
    [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
  }
  return $count
}

# Stray clock sinks
# The tree builder hangs some registers straight on a net of its upper levels, among the leaf buffers that the
# net drives. Where such a net is long, the register sees a slow edge: on route-16, u_core/u_engine/product_q[30]
# sat 230 um from its driver on a 0.38 pF net and saw 0.55 ns at the slow corner and 0.47 ns at the typical one,
# against sign-off's clock slew limit of 0.15 ns there. A register whose clock pin sees more than the threshold
# at the slow corner, or lies farther than the reach from the net's driver, moves to the nearest leaf net within 100 um that the same net feeds, if that leaf has fewer
# than eight loads, or else gets a leaf buffer of its own. It is then clocked one buffer later, as its
# neighbours are, and the repair that follows sees it so.
proc twrx_leaf_net {iterm} {
  set net [[[$iterm getInst] findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return "" }
  set loads 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} { return "" }
    incr loads
  }
  if {$loads >= 8} { return "" }
  return $net
}

proc twrx_move_stray_clock_sinks {threshold reach} {
  set moved 0
  set stayed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves {}
    set sinks {}
    set upper 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set upper 1
        set leaf [twrx_leaf_net $iterm]
        if {$leaf ne ""} { lappend leaves [list $iterm $leaf] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_*lgcp* $master]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks] || !$upper} continue
    set driver_xy ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver_xy [lrange [$iterm getAvgXY] 1 2] }
    }
    foreach sink $sinks {
      set name [string map {\\ ""} "[[$sink getInst] getName]/CLK"]
      set slew [get_property [get_pins $name] slew_max]
      lassign [$sink getAvgXY] found x y
      set span [expr {$driver_xy eq "" ? 0 : abs([lindex $driver_xy 0] - $x) + abs([lindex $driver_xy 1] - $y)}]
      if {$slew <= $threshold && $span <= $reach} continue
      set best ""
      foreach leaf $leaves {
        lassign $leaf buffer leaf_net
        if {[twrx_leaf_net $buffer] eq ""} continue
        lassign [$buffer getAvgXY] found bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance > 100000} continue
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf_net] }
      }
      if {$best eq ""} {
        # No leaf with room within 100 um: the sink gets a leaf buffer of its own beside it, so that it is
        # clocked one buffer later, as its neighbours are.
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_16] \
          eco_clock_leaf_$::stage\_$stayed]
        set leaf_net [odb::dbNet_create $::block eco_clock_leaf_$::stage\_$stayed]
        $leaf_net setSigType CLOCK
        twrx_place_at_centre $buffer [list $sink]
        $sink disconnect
        $sink connect $leaf_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf_net
        incr stayed
        puts [format "Stray clock sink: %s (%.3f ns) on a leaf buffer of its own" $name $slew]
        continue
      }
      $sink disconnect
      $sink connect [lindex $best 1]
      incr moved
      puts [format "Stray clock sink: %s (%.3f ns) to %s, %.0f um away" $name $slew [[lindex $best 1] getName] \
        [expr {[lindex $best 0] / 1000.0}]]
    }
  }
  return [list $moved $stayed]
}

# Far leaf buffers
# The tree builder can leave a leaf buffer far from the registers that it clocks: on eco-27 ten leaf buffers of
# the ring clock sat beside the tree's root at the north edge, 240 to 350 um from their registers, and 37
# register clock pins read up to 0.282 ns at the typical corner against sign-off's clock slew limit of 0.15 ns
# (0.346 ns at the slow corner). A buffer that drives only registers and the tree builder's dummy loads, one of
# whose registers sees more than the threshold at the slow corner, and whose registers' centre lies farther than
# the reach from it, moves with its dummy loads to that centre. Its input net, whose loads are buffers, grows
# instead, and the repair that follows sees the new delays.
proc twrx_move_far_leaf_buffers {threshold reach} {
  set moved 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && $master ne "sg13g2_antennanp"} {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] ne "CLK" || [string match sg13g2_*lgcp* $master]} {
          set leaf 0
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {!$leaf || $driver eq "" || ![llength $sinks]} continue
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set worst 0.0
    set xs {}
    set ys {}
    foreach sink $sinks {
      set name [string map {\\ ""} "[[$sink getInst] getName]/CLK"]
      set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
      lassign [$sink getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    lassign [$driver getAvgXY] found bx by
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
    if {$worst <= $threshold || $distance <= $reach} continue
    twrx_place_at_centre $buffer $sinks
    foreach dummy $dummies { twrx_place_at_centre $dummy $sinks }
    incr moved
    puts [format "Far leaf buffer: %s (%d registers, %.3f ns) moved %.0f um to their centre" [$buffer getName] \
      [llength $sinks] $worst [expr {$distance / 1000.0}]]
  }
  return $moved
}

# Snapshot of placement and connectivity
# What repair and legalization change is found by comparison: a net whose pins changed or moved loses its
# wire and is routed again, and every other wire stays.
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return [list $cells $nets]
}

proc changed_cells {before} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend cells $inst }
  }
  return $cells
}

proc changed_nets {snapshot} {
  lassign $snapshot cells nets
  set changed [dict create]
  foreach inst [changed_cells $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
      dict set changed $name $net
    }
  }
  return [dict values $changed]
}

# Measurement alone
set spef_prefix $::env(OBJECTS_DIR)/eco_$stage
if {$output eq ""} {
  extract_corners $spef_prefix
  read_corners $spef_prefix
  report_figures $stage
  exit
}

# Parasitics of the input
read_corners $::env(ECO_PARASITICS)

# Drivers of long nets
# Repair sees a routed net by its Steiner estimate, and some nets run three to six times their span (route-17:
# the a221oi_1 u_core/u_result/_0876_ drove 1,083 um of wire over a 294 um span), so repair_design leaves their
# drivers over the load and slew limits (eco-18: 14 load pins after two rounds). A net that breaks either limit
# on the extracted parasitics is driven through a buf_8 beside its driver instead, so that the driver sees a
# short stub. The nets are found here, on the SPEF, and buffered once the round's global route has started.

proc long_net_drivers {} {
  set drivers [dict create]
  foreach check {max_capacitance max_slew} {
    foreach pin [limit_violators $check] {
      set iterm [odb_iterm $pin]
      if {$iterm eq ""} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} continue
      set master [[$driver getInst] getMaster]
      if {[$master isPad] || [$master getName] in {sg13g2_buf_8 sg13g2_buf_16}} continue
      dict set drivers [$net getName] $driver
    }
  }
  return [dict values $drivers]
}

proc buffer_driver {driver index} {
  set net [$driver getNet]
  set name eco_drive_$::stage\_$index
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set stub [odb::dbNet_create $::block $name]
  twrx_place_at_centre $buffer [list $driver]
  $driver disconnect
  $driver connect $stub
  [$buffer findITerm A] connect $stub
  [$buffer findITerm X] connect $net
}

# Slow drivers on near-critical paths
# A driver within the limits can still be slow on its routed net: on eco-20 u_core/u_regs/_09886_ (nand3_1) drove
# 145 fF with 2.0 ns of slew at slow, and its path missed setup by 0.132 ns after repair had met it on estimates.
# A driver on a path of the slow corner with less than 0.15 ns of slack whose output slew exceeds 0.6 ns is
# buffered in the same way.
proc slow_path_drivers {} {
  set file $::env(OBJECTS_DIR)/eco_slow_paths.rpt
  report_checks -path_delay max -scenes slow -slack_max 0.15 -group_path_count 2000 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 -no_line_splits > $file
  set drivers [dict create]
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    # Fanout, load, slew, delay and time, then the edge, the output pin and its cell
    if {![regexp {^\s+\d+\s+[\d.]+\s+([\d.]+)\s+[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line \
      -> slew pin master]} continue
    if {$slew <= 0.6 || $master in {sg13g2_buf_8 sg13g2_buf_16} || [string match sg13g2_IOPad* $master]} continue
    set iterm [odb_iterm $pin]
    if {$iterm eq "" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set drivers [$net getName] $iterm
  }
  close $stream
  return $drivers
}

set long_drivers [dict create]
foreach driver [long_net_drivers] {
  dict set long_drivers [[$driver getNet] getName] $driver
}
set slow_drivers [slow_path_drivers]
puts "ECO $stage: [dict size $long_drivers] nets over a limit, [dict size $slow_drivers] slow drivers on\
  near-critical paths: [dict keys $slow_drivers]"
set long_drivers [dict values [dict merge $slow_drivers $long_drivers]]

# Estimates for changed nets
# read_spef leaves the resizer without a parasitics source, and with none it sees every net that it changes as
# unloaded. It is given the placement source instead: nets that repair changes get Steiner estimates, every
# other net keeps its extracted parasitics.
est::set_parasitics_src placement

# Repair on Steiner estimates
# On a routed design repair_timing switches to the global router's routes, which this session lacks, and then
# inserts no buffer at all (RSZ-0075). The design is shown to it as placed while it runs.
proc repair_timing_placed {args} {
  rename ::design_is_routed ::design_is_routed_really
  proc ::design_is_routed {args} { return 0 }
  set status [catch { repair_timing {*}$args } message]
  rename ::design_is_routed {}
  rename ::design_is_routed_really ::design_is_routed
  if {$status} { error $message }
}

# Fill out
remove_fillers
set before [snapshot]
source $::env(FASTROUTE_TCL)
# Capacity for the changed nets
# The kept wires take their tracks from the global router's map, and on top of them the flow's layer
# adjustments of 0.3 left the changed nets so little room that, with congestion allowed, they detoured: on
# route-16 rerouted nets ran 3.4 to 4.6 times their spans (runs/run-17.rst). The round's global route has the
# layers' whole capacity; the detailed router holds the real spacing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
global_route -start_incremental

# Clock fanout
set clones 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match clkbuf* [$inst getName]] || [$master getType] ne "CORE"} continue
  incr clones [split_clock_driver $inst]
}
puts "ECO $stage: $clones clock buffer clones"
# Sign-off judges clock slew at the typical corner against 0.15 ns. On eco-20 a register 230 um from its driver on
# a net whose three leaves were full was passed over, and read 0.160 ns at typical there
# (u_core/u_engine/product_q[29]). A register on an upper-level net also moves when it lies more than 100 um
# from the net's driver, whatever its slew here.
lassign [twrx_move_stray_clock_sinks 0.12 100000] moved stayed
puts "ECO $stage: $moved stray clock sinks moved to leaves, $stayed on leaf buffers of their own"
set far [twrx_move_far_leaf_buffers 0.15 30000]
puts "ECO $stage: $far far leaf buffers moved to their registers"

set index 0
foreach driver $long_drivers {
  buffer_driver $driver $index
  incr index
}
puts "ECO $stage: $index drivers of long nets buffered"

# Reset trees
# A layout whose reset nets were buffered by repair_design (route-17 and earlier) gets the flow's reset trees
# here, once: recovery on eco-17 was -0.557 ns behind a chain of eleven fanout buffers.
foreach net_name $::twrx_reset_nets {
  if {[$block findInst [string map {/ _} $net_name]_tree_root] ne "NULL"} continue
  twrx_build_reset_tree $net_name sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
}

# Data nets over the fanout limit
# The timer's fanout check, and so repair_design, passed over three adder nets of route-24 that drive nine gate
# inputs each against Liberty's default limit of 8 (u_core/u_engine/u_cycles_adder/_45_ and the _37_ drivers of
# the two magnitude adders); fanout_violators counts them from the database. Each such driver is cloned, and
# its loads are split into groups of 8 at most by halving along the longer side (split_loads). The group
# nearest the driver stays on it, and each other group is driven by a clone beside it that takes the driver's
# inputs, so no path gets another stage. Where a clone would put one of the driver's input nets over the limit,
# a buf_4 on the driver's net drives the group instead.
proc split_data_fanout {pin index} {
  set driver [odb_iterm $pin]
  if {$driver eq ""} { error "fanout driver $pin: not in the database" }
  set inst [$driver getInst]
  set net [$driver getNet]
  if {[$net getSigType] ne "SIGNAL" || [[$inst getMaster] isSequential]} { return 0 }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  set groups [split_loads $loads]
  if {[llength $groups] < 2} { return 0 }
  lassign [$driver getAvgXY] found driver_x driver_y
  set nearest 0
  set best ""
  foreach group $groups {
    set distance 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set distance [expr {$distance / [llength $group]}]
    if {$best eq "" || $distance < $best} { set best $distance; set nearest [lsearch -exact $groups $group] }
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  set clonable 1
  foreach iterm $inputs {
    set input_loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { incr input_loads }
    }
    if {$input_loads + [llength $groups] - 1 > 8} { set clonable 0 }
  }
  set count 0
  foreach group [lreplace $groups $nearest $nearest] {
    incr count
    set name [$inst getName]_fanout$index\_$count
    set group_net [odb::dbNet_create $::block $name]
    if {$clonable} {
      set cell [odb::dbInst_create $::block [$inst getMaster] $name 0 [$inst getModule]]
      foreach iterm $inputs {
        [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      [$cell findITerm [[$driver getMTerm] getName]] connect $group_net
    } else {
      set cell [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] $name 0 [$inst getModule]]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $group_net
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    twrx_place_at_centre $cell $group
    puts "Fanout: $pin drives [llength $group] of [llength $loads] loads through [[$cell getMaster] getName] $name"
  }
  return $count
}

set index 0
set split 0
foreach pin [fanout_violators] {
  incr split [split_data_fanout $pin $index]
  incr index
}
puts "ECO $stage: $split cells added for data nets over the fanout limit"

# Slew, load and fanout
# The margins cover the nets that repair estimates rather than reads from the SPEF. repair_design may not use
# buf_1: its fanout buffers of size 1 drove up to 378 fF once routed in eco-18's first round (2.38 ns of slew).
# Timing repair keeps it, since without it a setup repair strung 40 buf_2 rebuffers on one lane path (eco-19's
# trial round, -1.422 ns once routed).
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 20 -verbose
unset_dont_use sg13g2_buf_1
puts "ECO $stage repair_design: [elapsed]"
puts "ECO $stage estimate:[slack_summary]"

# Setup, then hold
# Buffer removal is left out: on route-16 the round stopped with GRT-0703 (no segment of the routing connects to
# the pin position) just after repair had removed its first two buffers, whose nets the global router then
# had to join; without buffer removal the same round repaired setup and hold on its estimates.
# From the fourth round on, setup is repaired to 0.25 ns: sign-off's extraction read the register-file paths
# 0.117 ns worse than this stage's after eco-21's third round (u_core/u_regs/config_code_freq[266], +0.092 here,
# -0.025 there).
set setup_margin [expr {$stage >= 4 ? 0.25 : 0.1}]
repair_timing_placed -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
puts "ECO $stage repair_timing -setup: [elapsed]"
puts "ECO $stage estimate:[slack_summary]"

# Buffer chains out
# The setup repair strings single-load buffers in series here too: round 1 of eco-26a put 19 or more in front
# of u_core/u_engine/phase_step_q[31], and the round read -1.175 ns once routed against -0.029 ns on its
# estimates. Chains of this round and of the rounds before come out before hold repair; the nets that they
# join count as changed below, so their wires are routed again.
source [file join [file dirname [info script]] buffer_chains.tcl]
twrx_remove_buffer_chains 4
puts "ECO $stage estimate:[slack_summary]"
repair_timing_placed -hold -hold_margin 0.08 -setup_margin 0.0 -skip_buffer_removal -verbose
puts "ECO $stage repair_timing -hold: [elapsed]"
puts "ECO $stage estimate:[slack_summary]"

# Legalization
# Only new and resized cells may move (flow/legalize.tcl).
set resized [changed_cells [lindex $before 0]]
twrx_legalize_only $resized
check_placement -verbose

# Wires of changed nets
set rewired [changed_nets $before]
foreach net $rewired {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO $stage: [llength $resized] new or changed cells, [llength $rewired] nets to route again"

# Global route of the changed nets
# The global router takes the remaining wires as blockages, and a few gcells at pins stay over capacity
# however long it iterates, so it stops after a few passes and leaves them to the detailed router.
global_route -end_incremental -congestion_iterations 5 -allow_congestion
puts "ECO $stage global_route -end_incremental: [elapsed]"

# Detailed route
proc route_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}
set route_arguments [list -or_seed $::env(OR_SEED) -verbose 1]
set route_report $reports/eco_${stage}_route_drc.rpt
detailed_route {*}$route_arguments -output_drc $route_report
puts "ECO $stage detailed_route: [route_violations $route_report] violations, [elapsed]"

# The routed round, filled, is kept as it stands before any antenna pass.
proc finish_layout {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
finish_layout
set routed [file rootname $output]_routed.odb
write_db $routed
write_sdc -no_timestamp [file rootname $routed].sdc
puts "ECO $stage routed round written: [elapsed]"

# Antennas
# Rerouted long nets can break the antenna rule again. repair_antennas routes each repaired net globally once
# more, and with the gcells at pins full its guides crossed SRAMs: on eco-17 the detailed router then left 66
# shorts with the SRAMs' Metal4 supply pins, still 43 after 20 iterations. A diode is therefore placed beside
# each violating pin instead, and the net loses its wire but keeps the round's guides, so the detailed router
# routes it again where it ran and joins the diode. One sg13g2_antennanp (2.0 um2 of diffusion) raises the
# cumulative ratio limit from 200 to about 40,000, where eco-17's worst net read 518. A pass that leaves any
# routing violation is dropped, and the round then keeps its routed database with the antenna violations that
# check_antennas lists.
proc antenna_pins {report} {
  set pins [dict create]
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} { dict set pins $pin $net }
  }
  close $stream
  return [dict keys $pins]
}

proc add_diodes {pins pass} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set nets [dict create]
  set diodes {}
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$::block findInst [string range $pin 0 $split-1]]
    if {$inst eq "NULL"} { error "antenna pin $pin: no such instance" }
    set iterm [$inst findITerm [string range $pin $split+1 end]]
    set net [$iterm getNet]
    set diode [odb::dbInst_create $::block $master eco_antenna_$::stage\_$pass\_[llength $diodes]]
    twrx_place_at_centre $diode [list $iterm]
    [$diode findITerm A] connect $net
    dict set nets [$net getName] $net
    lappend diodes $diode
  }

  twrx_legalize_only $diodes
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_connect
  return [list [llength $diodes] [dict size $nets]]
}

set antenna_report $reports/eco_${stage}_antennas_routed.log
check_antennas -report_file $antenna_report
file copy -force $routed $output
file copy -force [file rootname $routed].sdc [file rootname $output].sdc
set kept "routed round"
for {set pass 1} {$pass <= 2 && [check_antennas]} {incr pass} {
  set pins [antenna_pins $antenna_report]
  remove_fillers
  lassign [add_diodes $pins $pass] diodes nets
  puts "ECO $stage antenna pass $pass: $diodes diodes on $nets nets"
  set pass_report $reports/eco_${stage}_antenna_${pass}_drc.rpt
  detailed_route {*}$route_arguments -droute_end_iter 20 -output_drc $pass_report
  set violations [route_violations $pass_report]
  puts "ECO $stage antenna pass $pass: $violations routing violations, [elapsed]"
  if {$violations > 0} {
    puts "ECO $stage: antenna pass $pass dropped"
    break
  }
  finish_layout
  write_db $output
  write_sdc -no_timestamp [file rootname $output].sdc
  set kept "antenna pass $pass"
  set antenna_report $reports/eco_${stage}_antennas_$pass.log
  check_antennas -report_file $antenna_report
}
puts "ECO $stage written ($kept): [elapsed]"

# The result is measured in a session of its own (ECO_OUTPUT empty), which reads whichever database was kept.
exit
