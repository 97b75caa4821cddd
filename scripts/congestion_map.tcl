# Global-routing demand and capacity per routing tile, and the die outline, for the congestion map
# The router keeps its last result in the database's tile grid: capacity is a layer's whole track count in a
# tile, and usage is the routed demand plus the tracks that obstructions, the grid and the layer adjustment
# take away. Demand is counted again here from the route guides, so that the tracks taken away are usage less
# demand and the map can show demand over the tracks left.

set out_dir $::env(CONGESTION_DIR)
file mkdir $out_dir
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Die outline
set outline [open $out_dir/outline.csv w]
puts $outline "kind,name,x0,y0,x1,y1"
proc put_box {stream kind name box dbu} {
  puts $stream [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
put_box $outline die [$block getName] [$block getDieArea] $dbu
put_box $outline core [$block getName] [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { put_box $outline macro [$inst getName] [$inst getBBox] $dbu }
}
close $outline

# Tile grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$::env(CONGESTION_ODB) holds no global-routing grid" }
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
if {$columns < 1 || $rows < 1} { error "$::env(CONGESTION_ODB): empty global-routing grid" }

# Demand per tile from the guides
# A guide that runs along its layer's direction over n tiles uses one track at each of the n - 1 boundaries
# it crosses, which the router books to the tile before the boundary. Guides of a single tile are pin and via
# access and use no track. A database from a failed global route has the grid but no guides, and its demand
# is left empty.
set guide_count 0
set x_origin [lindex $xs 0]
set y_origin [lindex $ys 0]
set x_pitch [expr {[lindex $xs 1] - $x_origin}]
set y_pitch [expr {[lindex $ys 1] - $y_origin}]
set layers [expr {[info exists ::env(CONGESTION_LAYERS)] ? $::env(CONGESTION_LAYERS) : {Metal2 Metal3 Metal4 Metal5}}]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guide_count
    set name [[$guide getLayer] getName]
    if {$name ni $layers} continue
    set box [$guide getBox]
    set column0 [expr {min($columns - 1, ([$box xMin] - $x_origin) / $x_pitch)}]
    set column1 [expr {min($columns - 1, ([$box xMax] - 1 - $x_origin) / $x_pitch)}]
    set row0 [expr {min($rows - 1, ([$box yMin] - $y_origin) / $y_pitch)}]
    set row1 [expr {min($rows - 1, ([$box yMax] - 1 - $y_origin) / $y_pitch)}]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      for {set row $row0} {$row <= $row1} {incr row} {
        for {set column $column0} {$column < $column1} {incr column} { incr demand($name,$column,$row) }
      }
    } else {
      for {set column $column0} {$column <= $column1} {incr column} {
        for {set row $row0} {$row < $row1} {incr row} { incr demand($name,$column,$row) }
      }
    }
  }
}

# Tiles
set tiles [open $out_dir/tiles.csv w]
puts $tiles "layer,x0,y0,x1,y1,demand,usage,capacity"
foreach name $layers {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  set sums {0 0 0}
  for {set row 0} {$row < $rows} {incr row} {
    set y0 [expr {double([lindex $ys $row]) / $dbu}]
    set y1 [expr {double([lindex $ys $row+1]) / $dbu}]
    for {set column 0} {$column < $columns} {incr column} {
      set capacity [expr {int([$grid getCapacity $layer $column $row])}]
      set usage [expr {int([$grid getUsage $layer $column $row])}]
      set count [expr {[info exists demand($name,$column,$row)] ? $demand($name,$column,$row) : 0}]
      if {$capacity == 0 && $usage == 0 && $count == 0} continue
      set sums [lmap sum $sums value [list $count $usage $capacity] { expr {$sum + $value} }]
      puts $tiles [format "%s,%.3f,%.3f,%.3f,%.3f,%s,%d,%d" $name [expr {double([lindex $xs $column]) / $dbu}] $y0 \
        [expr {double([lindex $xs $column+1]) / $dbu}] $y1 [expr {$guide_count ? $count : ""}] $usage $capacity]
    }
  }
  lassign $sums demand_sum usage_sum capacity_sum
  if {$capacity_sum == 0} { error "$name has no routing capacity in the global-routing grid" }
  puts [format "%s demand %d, usage %d of %d tracks" $name $demand_sum $usage_sum $capacity_sum]
}
close $tiles
puts "$columns x $rows tiles, $guide_count route guides"
