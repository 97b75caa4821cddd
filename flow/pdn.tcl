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
# The grid has no pins of its own: the core supply pads feed the ring, and the ring feeds the stripes. One grid
# covers the whole core. TopMetal1 stripes stand every 30 um, so that no Metal1 rail carries its cells' current
# more than 15 um to a via stack, and the TopMetal2 stripes are 10 um wide, to spread the pads' current from the
# ring into the core. Each via stack from a Metal1 rail up to TopMetal1 is two cuts wide, not the stripe's
# width: a rail carries some tens of microamperes, and stacks as wide as the stripes took 13% of Metal2 and
# Metal4 from the signals (runs/grt-13.rst).
# No TopMetal1 stripe (VDD and VSS alternate every 15 um) lies astride an SRAM edge that has rows beside it. With
# an offset of 10 um a VDD stripe at x = 1,696.72 um crossed the left edge of two SRAMs (1,701.60 um) and took
# both the SRAM grid's Metal5 strap via and a core rail's via stack, whose TopVia1 arrays overlapped offset and
# broke the TopVia1 width and space rules (TV1.a, TV1.b) on route-16. With 0.68 um the nearest stripes lie
# 0.8 um inside an SRAM or 8.2 um outside it; on the route-16 floorplan the grid then had no overlapping via
# arrays on any cut layer, where the old offset gave 24 overlapping TopVia1 pairs.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 4.5 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 30.0 -offset 0.68 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps cross them and carry the supply up
# to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

