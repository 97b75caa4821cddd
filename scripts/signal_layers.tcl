# Signal and clock routing above Metal5 on the routed die

set database build/signoff/twrx_chip/layout/final.odb
if {[info exists ::env(LAYERS_ODB)]} {
  set database $::env(LAYERS_ODB)
}
if {![file readable $database]} {
  puts "FAIL: cannot read $database"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "FAIL: reading $database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $database holds no block"
  exit 1
}

if {[info exists ::env(LAYERS_CASE)]} {
  source $::env(LAYERS_CASE)
}

# Highest signal layer
set top_name Metal5
set top_layer [[[ord::get_db] getTech] findLayer $top_name]
if {$top_layer eq "NULL"} {
  puts "FAIL: the technology has no layer $top_name"
  exit 1
}
set top_number [$top_layer getNumber]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Layers and vias above the top signal layer, by object
# A via is judged by its upper layer, so a Via4 from Metal4 to Metal5 stays in and a TopVia1 does not.
proc above {object} {
  global high top_number
  if {![info exists high($object)]} {
    if {[string match *dbTechLayer* $object]} {
      set high($object) [expr {[$object getNumber] > $top_number}]
    } else {
      set high($object) [expr {[[$object getTopLayer] getNumber] > $top_number}]
    }
  }
  return $high($object)
}

proc shape_name {object} {
  if {[string match *dbTechLayer* $object]} {
    return [$object getName]
  }
  return "via [$object getName] ([[$object getBottomLayer] getName] to [[$object getTopLayer] getName])"
}

set offenders {}
proc offend {net object x y} {
  global offenders shapes_above microns
  incr shapes_above
  set name [$net getName]
  if {[dict exists $offenders $name]} {
    dict set offenders $name count [expr {[dict get $offenders $name count] + 1}]
    return
  }
  set place [format "(%.3f, %.3f)" [expr {$x / $microns}] [expr {$y / $microns}]]
  dict set offenders $name [dict create count 1 first "[shape_name $object] at $place um"]
}

# Pins joined without a wire
# The bond pad abuts the pad cell's pad pin and carries the port, so the 28 port nets have pins and no wire.
# A net passes as joined at the pad ring only when it has one bond pad and every other pin touches it.
proc edges {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc joined_at_pad_ring {net} {
  set bond_pads {}
  set others {}
  foreach iterm [$net getITerms] {
    set type [[[$iterm getInst] getMaster] getType]
    if {$type eq "COVER"} {
      lappend bond_pads [edges [$iterm getBBox]]
    } elseif {[string match PAD* $type]} {
      lappend others [edges [$iterm getBBox]]
    } else {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    lappend others [edges [$bterm getBBox]]
  }
  if {[llength $bond_pads] != 1} {
    return 0
  }
  lassign [lindex $bond_pads 0] left bottom right top
  foreach box $others {
    lassign $box x0 y0 x1 y1
    if {$x0 > $right || $x1 < $left || $y0 > $top || $y1 < $bottom} {
      return 0
    }
  }
  return 1
}

# Decoder opcodes
foreach {opcode kind} {PATH start JUNCTION start SHORT start VWIRE start POINT point POINT_EXT point VIA via
    TECH_VIA tech_via RECT rect ITERM other BTERM other RULE other} {
  set kinds([set ::odb::dbWireDecoder_$opcode]) $kind
}
set end_decode $::odb::dbWireDecoder_END_DECODE

# Routed and special wires of every signal net
set signal_types {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}
set nets_checked 0
set shapes_checked 0
set shapes_above 0
set pad_ring_nets 0
set unrouted {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni $signal_types} continue
  incr nets_checked
  set wire [$net getWire]
  set special [$net getSWires]

  if {$wire eq "NULL" && ![llength $special]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[joined_at_pad_ring $net]} {
      incr pad_ring_nets
    } else {
      lappend unrouted [$net getName]
    }
    continue
  }

  if {$wire ne "NULL"} {
    $decoder begin $wire
    set layer_high 0
    set points 0
    while {[set opcode [$decoder next]] != $end_decode} {
      switch -- $kinds($opcode) {
        start {
          set layer [$decoder getLayer]
          set layer_high [above $layer]
          set points 0
        }
        point {
          # The first point of a path only places it.
          if {[incr points] > 1} {
            incr shapes_checked
            if {$layer_high} {
              offend $net $layer {*}[lrange [$decoder getPoint] 0 1]
            }
          }
        }
        via - tech_via {
          incr shapes_checked
          set via [expr {$kinds($opcode) eq "via" ? [$decoder getVia] : [$decoder getTechVia]}]
          if {[above $via]} {
            offend $net $via {*}[$decoder getPoint]
          }
          set layer [$decoder getLayer]
          set layer_high [above $layer]
        }
        rect {
          incr shapes_checked
          if {$layer_high} {
            offend $net $layer {*}[$decoder getPoint]
          }
        }
      }
    }
  }

  foreach swire $special {
    foreach box [$swire getWires] {
      incr shapes_checked
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set object $via
      } else {
        set object [$box getTechLayer]
      }
      if {[above $object]} {
        offend $net $object [$box xMin] [$box yMin]
      }
    }
  }
}

# Summary
proc counted {count noun} {
  if {$count == 1} {
    return "1 $noun"
  }
  return "$count ${noun}s"
}

puts "database $database, highest signal layer $top_name"
puts "nets checked: $nets_checked ([join $signal_types {, }]), of which $pad_ring_nets joined at the pad ring without a wire"
puts "shapes checked: $shapes_checked, shapes above $top_name: $shapes_above on [counted [dict size $offenders] net]"
set shown 0
dict for {name entry} $offenders {
  if {[incr shown] > 10} break
  puts "  $name: [dict get $entry count] above $top_name, first [dict get $entry first]"
}
foreach name [lrange $unrouted 0 9] {
  puts "  $name: two or more pins and no wire"
}

set failures {}
if {$nets_checked == 0} {
  lappend failures "no signal or clock net found"
} elseif {$shapes_checked == 0} {
  lappend failures "no routed shape on any signal or clock net"
}
if {$shapes_above} {
  set names [lrange [dict keys $offenders] 0 4]
  lappend failures "[counted $shapes_above shape] above $top_name on [counted [dict size $offenders] net]: [join $names {, }]"
}
if {[llength $unrouted]} {
  lappend failures "[counted [llength $unrouted] net] with two or more pins and no wire: [join [lrange $unrouted 0 4] {, }]"
}
foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS: no signal or clock wire or via above $top_name on $nets_checked nets"
