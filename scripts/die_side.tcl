# Die side in microns, for the seal ring, and the keep-out, for the fill
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die dx] != [$die dy]} {
  error "die is not square: [$die dx] by [$die dy]"
}
puts "die side [ord::dbu_to_microns [$die dx]]"

# The keep-out is the box that the routing obstructions of Metal1 to Metal5 all cover. The flow's final DEF
# holds only the placement blockages, so the fill takes the box from here.
set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  dict lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $layer
}
set keepouts {}
dict for {corners layers} $boxes {
  if {[lsort -unique $layers] eq {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend keepouts [join [lmap value $corners {ord::dbu_to_microns $value}] ,]
  }
}
if {[llength $keepouts] != 1} {
  error "expected one keep-out on Metal1 to Metal5, found [llength $keepouts]"
}
puts "keep-out [lindex $keepouts 0]"
