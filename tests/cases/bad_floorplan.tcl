# A floorplan that breaks the plan in four ways, applied to a good placed database before the check

set block [ord::get_db_block]
set core [$block getCoreArea]

# Result SRAM pushed east into the keep-out
set result [$block findInst u_core/u_result/u_sram/u_macro]
$result setPlacementStatus PLACED
$result setLocation [expr {[$core xMax] - [[$result getMaster] getWidth]}] [[$result getBBox] yMin]

# Lane 1's code SRAM turned to face south
set code [$block findInst u_core/u_lane1/u_code_sram/u_macro]
$code setPlacementStatus PLACED
$code setOrient R0

# Two ADC pads swapped
set first [$block findInst u_pad_adc_data0]
set second [$block findInst u_pad_adc_data1]
set first_location [$first getLocation]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$second setLocation {*}$first_location

# The keep-out's Metal3 blockage removed
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal3"} {
    odb::dbObstruction_destroy $obstruction
  }
}
