# Two east pads traded, scan_out[3] and the IOVDD above it, each with its bond pad

set block [ord::get_db_block]
foreach pair {{u_pad_scan_out3 u_pad_e13_iovdd} {IO_BOND_u_pad_scan_out3 IO_BOND_u_pad_e13_iovdd}} {
  set first [$block findInst [lindex $pair 0]]
  set second [$block findInst [lindex $pair 1]]
  set first_location [$first getLocation]
  $first setPlacementStatus PLACED
  $second setPlacementStatus PLACED
  $first setLocation {*}[$second getLocation]
  $second setLocation {*}$first_location
}
