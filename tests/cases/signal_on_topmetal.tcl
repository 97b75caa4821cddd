# A routed TopMetal1 segment on one engine net, applied to a good database before the layer check

set block [ord::get_db_block]
set net [$block findNet u_core/u_engine/history_write_q]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set start [[lindex [$net getITerms] 0] getBBox]
set x [expr {([$start xMin] + [$start xMax]) / 2}]
set y [expr {([$start yMin] + [$start yMax]) / 2}]

# 20 um to the east of the first pin, appended to the net's own wire
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$encoder end
