# SPARES
# Release 2.0 is a new base-layer tape-out, so the grade places spares in the
# front end too, by region, at the centre of each region's registers, with
# the grade's spare mix.
set spare_regions {
  ingress     {u_ingress.beat_*}
  fifo        {u_fifo.*}
  distributor {u_distributor.dist_*}
}
source [file join $::env(FLOW_DIR) grade-1ghz.tcl]

# POWER GRID
# Power rises by about a quarter with the clock. The closed design's drop
# peaked at the register files' supply bars, so the M5 and M6 straps stand at
# half the closed design's pitch, and twelve M5 straps cross each file.
set strap_pitch 2.7
set file_straps 12
set file_strap_pitch 0.54
