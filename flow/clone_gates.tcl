# Clock gate cloning by region, ahead of the clock tree
# A clock gate with hundreds of registers behind it gets a subtree of its own, three or four buffers deep, so
# its registers see the clock later than the free registers. Each large gate is split here into clones that
# drive at most a set number of registers each, grouped by place: the sinks are bisected along the longer side
# of their bounding box until each group is small enough and its half perimeter short enough. A clone takes
# the gate's clock, enable and test enable, and stands at its group's centre; detailed placement then legalizes
# it.

proc twrx_sink_groups {sinks limit span} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $span_x + $span_y <= $span} {
    return [list $sinks]
  }
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $sink]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  # The cut keeps the first half a multiple of the limit where it can, so that groups come out full.
  set half [expr {[llength $sorted] / 2}]
  set full [expr {($half + $limit - 1) / $limit * $limit}]
  if {$full < [llength $sorted]} {
    set half $full
  }
  return [concat [twrx_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [twrx_sink_groups [lrange $sorted $half end] $limit $span]]
}

proc twrx_group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    lassign [$sink getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set n [llength $group]
  return [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
}

proc twrx_clone_gates {gate_master limit span_um} {
  set span [ord::microns_to_dbu $span_um]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_master]
  set gates {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend gates $inst
    }
  }
  set clones 0
  set split 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set groups [twrx_sink_groups $sinks $limit $span]
    if {[llength $groups] == 1} continue
    incr split
    set index 0
    foreach group $groups {
      lassign [twrx_group_centre $group] x y
      if {$index == 0} {
        set cell $gate
      } else {
        set cell [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
        foreach pin {CLK GATE SCE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
        $net setSigType CLOCK
        [$cell findITerm GCLK] connect $net
        foreach sink $group {
          $sink disconnect
          $sink connect $net
        }
        incr clones
      }
      $cell setLocation [expr {$x - [$master getWidth] / 2}] $y
      $cell setPlacementStatus PLACED
      incr index
    }
  }
  puts "Clock gates: $split of [llength $gates] split into groups of at most $limit sinks within $span_um um, $clones clones added"
}

# Root clock nets
# The nets that reach clock gates and registers from a source other than a clock gate: the trees are built on
# these alone, so that each clone drives its registers directly and adds no buffer level of its own. An
# inverted clock counts by the net ahead of its inverter.
proc twrx_root_clock_nets {gate_master} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $gate_master} {
      set pins [list [$inst findITerm CLK]]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins $iterm
        }
      }
    } else {
      continue
    }
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
      # An inverted clock is left to the flow's inverter repair, which puts an inverter beside each of its
      # registers on the net before it.
      if {$driver ne $gate_master && ![string match sg13g2_inv_* $driver]} {
        dict set roots [$net getName] 1
      }
    }
  }
  return [dict keys $roots]
}
