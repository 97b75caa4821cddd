# Die side in microns, for the seal ring
read_db $::env(FINAL_ODB)
set die [[ord::get_db_block] getDieArea]
if {[$die dx] != [$die dy]} {
  error "die is not square: [$die dx] by [$die dy]"
}
puts "die side [ord::dbu_to_microns [$die dx]]"
