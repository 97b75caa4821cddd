# Legalization of given cells alone
#
# The ECO rounds and the patch stage add or resize cells in a routed die. Every other placed cell is locked for
# the legalizer and placed again after it, so that only the given cells move and every other wire stays valid.
proc twrx_legalize_only {cells} {
  set movable [dict create]
  foreach inst $cells {
    dict set movable $inst 1
  }
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
