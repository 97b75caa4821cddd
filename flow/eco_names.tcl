# Net names apart from instance names, on the ECO's last round
#
# The reset trees and the ECO rounds name each new buffer and the net that it drives alike (for example
# u_core_core_rst_n_tree_0_1263, eco_drive_1_280). OpenSTA resolves a SPEF node such as
# u_core_core_rst_n_tree_0_1263:67 to a pin of the instance of that name, finds none (STA-1652), and leaves
# the net partially unannotated: on the sixth round of eco-24, 2,753 drivers had loads without parasitics,
# 2,404 of them in the reset trees and most of the rest at the stubs in front of the rounds' drive buffers.
# Every net that shares its name with an instance is renamed here with the suffix _net; wires, pins and the
# layout stay as they are.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    error "net $name: the name $new is taken"
  }
  if {![$net rename $new]} { error "net $name: rename to $new refused" }
  incr renamed
}
set left 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { incr left }
}
puts "ECO names: $renamed nets renamed, $left nets still named as an instance"
if {$left} { error "$left nets still share a name with an instance" }

write_db $::env(ECO_OUTPUT)
