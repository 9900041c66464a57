# SPARES
# Release 2.0 is a new base-layer tape-out, so the grade spreads its spares
# over the slice by region, at the centre of each region's registers, in
# place of the one cluster beside the compares.
unset spare_anchor spare_cells
set spare_regions {
  input    {record_*}
  decision {u_shard.decision_*}
  queue    {u_queues.*}
  model    {u_scheduler.mw_*}
}
source [file join $::env(FLOW_DIR) grade-1ghz.tcl]

# GLOBAL ROUTE
# Hold repair comes after the design repair, and at 1 GHz it left a BUFx2
# on ten write-mask pins of a register file at 384 ps of slew at SS, against
# 320. The design rules are repaired again after it.
set repair_design_after_hold 1

# POWER GRID
# Power rises by about a quarter with the clock. The closed design's drop
# peaked at the register files' supply bars, so the M5 and M6 straps stand at
# half the closed design's pitch, and twelve M5 straps cross each file.
set strap_pitch 2.7
set file_straps 12
set file_strap_pitch 0.54
