# Pad ring

set bondpad_size $::env(IO_BONDPAD_SIZE)
set sealring_offset $::env(IO_SEALRING_OFFSET)
set pad_depth $::env(IO_LENGTH)
set pads_per_side 15

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bondpad_size + $sealring_offset}]

# Pad supplies
# The supply pins are joined to their nets before the ring abuts, so that the ring takes these nets and the
# bond pads of the supply pads become the grid's only feeds.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad pitch
# The 15 pads of a side share its length between the corner cells evenly.
set die [[ord::get_db_block] getDieArea]
set die_side [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]
set pad_width [ord::dbu_to_microns [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]]
set row_start [expr {$bondpad_size + $sealring_offset + $pad_depth}]
set pad_pitch [expr {($die_side - 2 * $row_start) / $pads_per_side}]

proc place_side {row names} {
  upvar pad_pitch pitch row_start start pad_width width
  set position 0
  foreach name $names {
    set offset [expr {$start + $position * $pitch + ($pitch - $width) / 2}]
    place_pad -row $row -location [expr {round($offset)}] $name
    incr position
  }
}

# West, south to north
place_side IO_WEST {
  u_pad_w01_iovss u_pad_w02_vdd u_pad_w03_vss
  u_pad_adc_data0 u_pad_adc_data1 u_pad_adc_data2 u_pad_adc_data3 u_pad_adc_clk
  u_pad_adc_data4 u_pad_adc_data5 u_pad_adc_data6 u_pad_adc_data7
  u_pad_w13_vdd u_pad_w14_vss u_pad_w15_iovdd
}

# South, west to east
place_side IO_SOUTH {
  u_pad_s01_iovdd u_pad_s02_iovss u_pad_s03_vdd u_pad_s04_vss u_pad_s05_iovdd u_pad_s06_iovss
  u_pad_rst_n u_pad_clk u_pad_pps
  u_pad_s10_iovss u_pad_s11_iovdd u_pad_s12_vdd u_pad_s13_vss u_pad_s14_iovss u_pad_s15_iovdd
}

# East, south to north
place_side IO_EAST {
  u_pad_e01_iovss u_pad_e02_vdd u_pad_e03_vss
  u_pad_ring_clk u_pad_ring_frame u_pad_ring_sdi u_pad_ring_sdo u_pad_ring_irq
  u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3
  u_pad_e13_iovdd u_pad_e14_iovss u_pad_e15_iovdd
}

# North, west to east
place_side IO_NORTH {
  u_pad_n01_iovdd u_pad_n02_iovss u_pad_n03_vdd u_pad_n04_vss u_pad_n05_iovdd
  u_pad_test_mode u_pad_scan_en u_pad_bist_en
  u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3
  u_pad_n13_iovss u_pad_n14_iovdd u_pad_n15_iovss
}

# Corners, fill and bond pads
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows
