# Lane 2's code SRAM clocked late, applied to a good database before the clock check

# Two delay cells in front of both clock pins of the macro, about 1.2 ns at the slow corner, which puts the
# macro's clock well after the registers that take its read data
set block [ord::get_db_block]
set macro [$block findInst u_core/u_lane2/u_code_sram/u_macro]
set clock_pins [list [$macro findITerm A_CLK] [$macro findITerm A_BIST_CLK]]
set location [[lindex $clock_pins 0] getBBox]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set net [[lindex $clock_pins 0] getNet]
foreach stage {0 1} {
  set cell [odb::dbInst_create $block $master late_sram_clock_$stage]
  $cell setLocation [$location xMin] [$location yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_sram_clock_$stage]
  [$cell findITerm X] connect $net
}
foreach pin $clock_pins {
  $pin disconnect
  $pin connect $net
}
