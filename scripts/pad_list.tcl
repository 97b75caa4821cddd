# Pad list of the routed die, held to the pad table of the specification

set odb_path build/flow/results/ihp-sg13g2/twrx_chip/base/6_final.odb
if {[info exists ::env(PAD_ODB)]} { set odb_path $::env(PAD_ODB) }
set list_path doc/pad_list.csv
if {[info exists ::env(PAD_LIST)]} { set list_path $::env(PAD_LIST) }
set spec_path doc/specification.rst

set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
}
proc finish {} {
  upvar #0 failures failures
  foreach message $failures { puts "FAIL: $message" }
  if {[llength $failures]} {
    puts "PAD LIST FAIL"
    exit 1
  }
  puts "PAD LIST PASS"
  exit 0
}

proc function_of {name} {
  if {$name in {VDD VSS}} { return "core supply" }
  if {$name in {IOVDD IOVSS}} { return "I/O supply" }
  return signal
}

# Pad table of the specification
# The table is the list-table whose second column is headed "pads in order". Every line of it must parse, so an
# edit that the reader does not follow stops the check instead of shrinking the table.
set directions {
  "south to north" {y 1} "north to south" {y -1} "west to east" {x 1} "east to west" {x -1}
}
set expected {}
set order_axis {}
set spec [open $spec_path]
set lines [split [read $spec] \n]
close $spec
set start [lsearch -regexp $lines {^\s+- pads in order$}]
if {$start < 0} {
  fail "no pad table in $spec_path"
  finish
}
set side ""
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {[string trim $line] eq ""} break
  if {[regexp {^\s+\* - (west|south|east|north), (.+)$} $line -> side direction]} {
    if {![dict exists $directions $direction]} {
      fail "pad table: no direction in '$line'"
      continue
    }
    lassign [dict get $directions $direction] axis sense
    if {($side in {west east}) != ($axis eq "y")} {
      fail "pad table: the $side side cannot run $direction"
    }
    dict set order_axis $side [list $axis $sense $direction]
    continue
  }
  if {$side ne "" && [regexp {^\s+- (.+)$} $line -> items]} {
    set names {}
    foreach item [split $items ,] {
      set item [string trim $item]
      if {[regexp {^(\w+)\[(\d+)\] to \[(\d+)\]$} $item -> base first last] && $first <= $last} {
        for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$base\[$bit\]" }
      } elseif {[regexp {^\w+(\[\d+\])?$} $item]} {
        lappend names $item
      } else {
        fail "pad table: cannot read '$item' on the $side side"
      }
    }
    dict set expected $side $names
    set side ""
    continue
  }
  fail "pad table: cannot read the line '[string trim $line]'"
}
foreach side {west south east north} {
  if {![dict exists $expected $side]} { fail "pad table: no row for the $side side" }
}
if {[llength $failures]} finish

# Pads of the layout
read_db $odb_path
if {[info exists ::env(PAD_CASE)]} {
  source $::env(PAD_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set supply_cells {
  sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS
}
set by_side {west {} south {} east {} north {}}
set bond_sizes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] eq "PAD_SPACER"} continue
  set cell [$master getName]
  set instance [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  dict lappend by_side $side [list [expr {$side in {west east} ? $y : $x}] $instance]

  # Bond pad in front of the cell
  # The pad placer names each bond pad after its pad cell. Its span along the side must lie within the cell's,
  # so that a cell moved away from its bond pad is caught.
  set bond [$block findInst IO_BOND_$instance]
  set name ""
  set bond_x ""
  set bond_y ""
  if {$bond eq "NULL"} {
    fail "$instance has no bond pad"
  } else {
    set bond_box [$bond getBBox]
    set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
    set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
    dict incr bond_sizes [format "%.3f x %.3f" \
      [expr {double([[$bond getMaster] getWidth]) / $dbu}] [expr {double([[$bond getMaster] getHeight]) / $dbu}]]
    lassign [expr {$side in {west east} ? {yMin yMax} : {xMin xMax}}] low high
    if {[$bond_box $low] < [$box $low] || [$bond_box $high] > [$box $high]} {
      fail "bond pad of $instance is not in front of its cell"
    }
    set bond_pin [$bond findITerm pad]
    if {$bond_pin ne "NULL" && [$bond_pin getNet] ne "NULL"} { set name [[$bond_pin getNet] getName] }
  }

  # Function, direction and drive
  set function ""
  set direction ""
  set drive ""
  if {[dict exists $supply_cells $cell]} {
    set rail [dict get $supply_cells $cell]
    set function [function_of $rail]
    if {$name ne $rail} { fail "$instance ($cell) bonds to '$name', not $rail" }
  } elseif {[$master getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
    set function signal
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      fail "$instance bonds to '$name', which is no port"
    } else {
      set direction [dict get {INPUT in OUTPUT out INOUT inout} [$port getIoType]]
    }
    set cell_pin [$inst findITerm pad]
    if {$cell_pin eq "NULL" || [$cell_pin getNet] eq "NULL" || [[$cell_pin getNet] getName] ne $name} {
      fail "$instance pad pin is not on the net of its bond pad"
    }
    if {[regexp {(\d+)mA} $cell -> current]} { set drive "$current mA" }
    if {$direction in {out inout} && $drive eq ""} { fail "$instance ($cell) drives $name with no current named" }
  } else {
    fail "$instance is a $cell, which is neither a signal nor a supply pad"
  }
  set pad($instance) [dict create side $side name $name function $function cell $cell instance $instance \
    bond_x $bond_x bond_y $bond_y direction $direction drive $drive]
}

# Numbers and order on each side
# The numbers run counter-clockwise from the north end of the west side, as a package's pins are counted from
# pin 1 at its top left. The order on a side follows the direction of the pad table.
set walk {west -1 south 1 east 1 north -1}
set number 0
set pitches {}
foreach side {west south east north} {
  set ascending [lmap item [lsort -integer -index 0 [dict get $by_side $side]] {lindex $item 1}]
  set walk_order [expr {[dict get $walk $side] < 0 ? [lreverse $ascending] : $ascending}]
  foreach instance $walk_order {
    dict set pad($instance) number [incr number]
  }
  set table_order [expr {[lindex [dict get $order_axis $side] 1] < 0 ? [lreverse $ascending] : $ascending}]
  set order 0
  foreach instance $table_order {
    dict set pad($instance) order [incr order]
  }
  dict set table_side $side $table_order

  set key [expr {$side in {west east} ? "bond_y" : "bond_x"}]
  set previous ""
  foreach instance $ascending {
    set centre [dict get $pad($instance) $key]
    if {$centre ne "" && $previous ne ""} { lappend pitches [expr {$centre - $previous}] }
    set previous $centre
  }
}
set listed [lsort -integer -index 1 [lmap instance [array names pad] {list $instance [dict get $pad($instance) number]}]]
set listed [lmap item $listed {lindex $item 0}]

# Pad list
set output [open $list_path w]
puts $output "# Pad list of [$block getName], generated by scripts/pad_list.tcl from $odb_path"
puts $output "number,side,order,name,function,cell,instance,bond_x_um,bond_y_um,direction,drive"
set counts {}
foreach instance $listed {
  set row {}
  foreach key {number side order name function cell instance bond_x bond_y direction drive} {
    set value [dict get $pad($instance) $key]
    if {$key in {bond_x bond_y} && $value ne ""} { set value [format %.3f [expr {double($value) / $dbu}]] }
    lappend row $value
  }
  puts $output [join $row ,]
  dict incr counts [dict get $pad($instance) function]
}
close $output

puts "database: $odb_path"
puts "pad list: $list_path"
set summary [lmap function {signal "core supply" "I/O supply"} {
  format "%d %s" [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}] $function
}]
puts "pads: [llength $listed] ([join $summary {, }])"
puts "bond pads: [join [dict keys $bond_sizes] {, }] um"
if {[llength $pitches]} {
  set pitches [lsort -integer $pitches]
  puts [format "bond pad pitch along a side: %.3f to %.3f um" \
    [expr {double([lindex $pitches 0]) / $dbu}] [expr {double([lindex $pitches end]) / $dbu}]]
}

# Against the pad table
set table_count 0
foreach side {west south east north} {
  set names [dict get $expected $side]
  set found [dict get $table_side $side]
  incr table_count [llength $names]
  if {[llength $found] != [llength $names]} {
    fail "$side side has [llength $found] pads, the pad table [llength $names]"
  }
  set direction [lindex [dict get $order_axis $side] 2]
  for {set k 0} {$k < max([llength $found], [llength $names])} {incr k} {
    set want [lindex $names $k]
    set instance [lindex $found $k]
    set have ""
    set have_function ""
    if {$instance ne ""} {
      set have [dict get $pad($instance) name]
      set have_function [dict get $pad($instance) function]
    }
    if {$have ne $want || $have_function ne [function_of $want]} {
      fail [format "%s pad %d (%s): layout has '%s' (%s), the pad table '%s' (%s)" $side [expr {$k + 1}] \
        $direction $have $have_function $want [function_of $want]]
    }
  }
}
if {[llength $listed] != $table_count} {
  fail "the layout has [llength $listed] pads, the pad table $table_count"
}
puts "pad table: $table_count pads in $spec_path"
finish
