# Hand-off views of the final die: the abstract once, and the timing view of one corner a session
# A session holds one corner only, because with several loaded the fast view takes the slow corner's delays.

set results $::env(FLOW_RESULTS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Timing views of each corner
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set pad_corner {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_libs/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $platform_libs/sg13g2_io_$pad_corner($corner).lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_libs/${macro}_$sram_corner($corner).lib
}

read_db $results/6_final.odb
read_spef $::env(VIEW_SPEF)
read_sdc constraints/twrx_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name twrx_chip_$cell_corner($corner) $views/twrx_chip_$cell_corner($corner).lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/twrx_chip.lef
}
