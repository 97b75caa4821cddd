# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The grid has no pins of its own: the core supply pads feed the ring, and the ring feeds the stripes.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 4.5 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lane grids
# The mixers and accumulators in the west half of the band above each code SRAM switch hardest. Each lane's
# area is a region of its own whose grid has three times the TopMetal1 stripes. Metal5 runs parallel to the
# rails, so it could feed them only through rows of stacked vias that would wall off Metal2 and Metal4.
# Each region spans the band between two SRAM rows and stays 0.7 um clear of both.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_margin [ord::microns_to_dbu 0.7]
foreach k {0 1 2} above {u_lane1/u_code_sram u_lane2/u_code_sram u_result/u_sram} {
  set lower [[$block findInst u_core/u_lane$k/u_code_sram/u_macro] getBBox]
  set upper [[$block findInst u_core/$above/u_macro] getBBox]
  set region [odb::dbRegion_create $block lane$k]
  odb::dbBox_create $region [$core xMin] [expr {[$lower yMax] + $row_margin}] [$lower xMax] \
    [expr {[$upper yMin] - $row_margin}]
  set_voltage_domain -name LANE$k -region lane$k -power VDD -ground VSS
  define_pdn_grid -name lane$k -voltage_domains LANE$k
  add_pdn_stripe -grid lane$k -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid lane$k -layer TopMetal1 -width 4.0 -pitch 20.0 -offset 0.0
  add_pdn_stripe -grid lane$k -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
  add_pdn_connect -grid lane$k -layers {Metal1 TopMetal1}
  add_pdn_connect -grid lane$k -layers {TopMetal1 TopMetal2}
}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps cross them and carry the supply up
# to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

