# Wire and via parasitics for the flow's estimates (LAYER_PARASITICS_FILE)
#
# The platform's per-layer values stand, with two changes that bring the estimates toward sign-off's extraction:
# - capacitance per corner: sign-off scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at
#   the fast one and keeps the resistance, so each corner's wire capacitance is scaled the same way;
# - cut resistance: the platform gives each Via1 to Via4 cut 2 ohm, and the kit's extraction 20 ohm (Cont 22,
#   TopVia1 4.0, TopVia2 2.2).
# On route-16 the global-route estimates read setup -0.40 ns at the slow corner where extraction read -1.84 ns
# on the same paths, so the flow's repair had stopped short.
#
# The platform's file is sourced as it stands, and its set_layer_rc and set_wire_rc calls are then repeated for
# each corner with the corner's capacitance.

set ::twrx_cap_scale {slow 1.12 fast 0.88}
set ::twrx_cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc twrx_capture {command args} {
  lappend ::twrx_rc_calls [list $command $args]
  ::twrx_$command {*}$args
}

set ::twrx_rc_calls {}
foreach command {set_layer_rc set_wire_rc} {
  rename $command ::twrx_$command
  interp alias {} $command {} twrx_capture $command
}
set status [catch { source $::env(PLATFORM_DIR)/setRC.tcl } message]
foreach command {set_layer_rc set_wire_rc} {
  interp alias {} $command {}
  rename ::twrx_$command $command
}
if {$status} { error $message }

foreach corner $::env(CORNERS) {
  if {![dict exists $::twrx_cap_scale $corner]} {
    error "parasitics.tcl: no capacitance scale for corner $corner"
  }
  set factor [dict get $::twrx_cap_scale $corner]
  foreach call $::twrx_rc_calls {
    lassign $call command arguments
    if {[lsearch -exact $arguments -via] >= 0} continue
    set index [lsearch -exact $arguments -capacitance]
    if {$index < 0} continue
    set scaled [lreplace $arguments $index+1 $index+1 [expr {[lindex $arguments $index+1] * $factor}]]
    $command -corner $corner {*}$scaled
  }
}

foreach {layer ohms} $::twrx_cut_ohms {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
