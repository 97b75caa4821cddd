# SRAM rows and keep-out

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_side [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Row pitch
# Three rows of 512x64 SRAMs and the result SRAM fill the core's height with bands of logic between them. The
# band under the result SRAM is kept 100 um shorter than the two others, which hold the lanes and the engine.
lassign [macro_size u_core/u_lane0/u_code_sram/u_macro] sram_width sram_height
lassign [macro_size u_core/u_result/u_sram/u_macro] result_width result_height
set band [expr {($core_top - $core_y - 3 * $sram_height - $result_height + 100.0) / 3}]
set row_pitch [expr {$sram_height + $band}]

# Lane rows
# Code SRAMs sit on the west edge and history SRAMs on the east edge, mirrored so that their pins face north into
# the band above. The channel between them is what the core's width leaves.
# Rows start on the row grid, and the east column sits on the site grid inside the core's edge.
set row_height 3.78
set east_x [expr {floor(($core_x + $core_side - $sram_width) / 0.48) * 0.48}]
for {set k 0} {$k < 3} {incr k} {
  set y [expr {$core_y + round($k * $row_pitch / $row_height) * $row_height}]
  place_macro -macro_name u_core/u_lane$k/u_code_sram/u_macro -location [list $core_x $y] -orientation MX -exact
  place_macro -macro_name u_core/u_engine/u_history$k/u_macro -location [list $east_x $y] -orientation MX -exact
}

# Result SRAM
# It sits on the row grid like the others, since its pins must lie on the horizontal routing tracks.
set result_y [expr {$core_y + floor(($core_top - $result_height - $core_y) / $row_height) * $row_height}]
place_macro -macro_name u_core/u_result/u_sram/u_macro -location [list $core_x $result_y] -orientation R0 -exact

# Halos
set halo 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Channel blockages
# The channels of rows 1 and 2 carry the north-south buses, so the placer is kept out of them. Row 0's channel
# stays open for the clock, reset and time base beside the south pads.
for {set k 1} {$k < 3} {incr k} {
  set y [expr {$core_y + round($k * $row_pitch / $row_height) * $row_height}]
  create_blockage -soft -region [list [expr {$core_x + $sram_width + $halo}] $y \
    [expr {$core_x + $core_side - $sram_width - $halo}] [expr {$y + $sram_height}]]
}

# Keep-out
# The monitor's corner holds no cells and no wiring on Metal1 to Metal5. TopMetal1 and TopMetal2 stay free for
# the grid's stripes.
set keepout_side [ord::microns_to_dbu 400.0]
set x1 [expr {[$core xMax] - $keepout_side}]
set y1 [expr {[$core yMax] - $keepout_side}]
set x2 [$core xMax]
set y2 [$core yMax]
create_blockage -region [lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}]

# Rows are cut back to the keep-out's west edge, so that no Metal1 rail of the grid enters it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box xMax] <= $x1} continue
  set site [$row getSite]
  set site_count [expr {($x1 - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $site_count [$site getWidth]
}

# Routing blockages
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}
