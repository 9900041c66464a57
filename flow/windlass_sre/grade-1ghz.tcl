# SPARES
# Release 2.0 is a new base-layer tape-out, so the grade places spares in the
# top's controller strip, at the centre of the controller's and the settings'
# registers, with the grade's spare mix.
set spare_regions {
  controller {u_controller.*}
  settings   {u_settings.*}
}
source [file join $::env(FLOW_DIR) grade-1ghz.tcl]

# POWER GRID
# The closed top's drop peaked on VSS at the slices' M6 supply pins, which
# the M7 straps feed where they cross them. At half the pitch twice as many
# cross each partition. The bump plan of the grade adds rows over the front
# end.
set m7_strap_pitch 5.4
