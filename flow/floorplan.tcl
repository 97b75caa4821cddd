# Die and core size

# Cell and SRAM area
# The ABC buffers are not counted, because remove_buffers takes them out later in this stage.
set cell_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core side
# The side was set at RTL freeze, from 1,278,602 um2 of cells and the SRAMs at 52% starting utilization over
# the core less the keep-out, rounded up to whole rows, and it stays fixed: later RTL changes move the
# utilization, not the outline.
set core_side 2131.92
set keepout_side 400.0
set utilization [expr {($cell_area + $sram_area) / ($core_side * $core_side - $keepout_side * $keepout_side)}]

# Die side
# Each side adds the seal-ring offset and bond pad (140), the pad depth (180) and a 35 um band for the core
# ring, which gives the core plus 710.
set core_margin 355.0
set row_height 3.78
set die_side [expr {$core_side + 2 * $core_margin}]
set core_x [expr {floor($core_margin / 0.48) * 0.48}]
set core_y [expr {round($core_margin / $row_height) * $row_height}]

# The synthesized cell area stays with the block, so that the floorplan check can judge the starting utilization.
odb::dbDoubleProperty_create [ord::get_db_block] synthesized_cell_area $cell_area

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]
puts [format "Floorplan: cells %.0f um2, SRAMs %.0f um2, starting utilization %.1f%%, core side %.2f um, die side %.2f um" \
  $cell_area $sram_area [expr {100 * $utilization}] $core_side $die_side]
