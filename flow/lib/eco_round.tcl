source $flow_dir/lib/kit.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
read_db $::env(ECO_FROM)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD WHAT STANDS
# Only the cells that the change adds or resizes may move, so that the
# outline, the pins and the rest of the placement stay frozen.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# CHANGE
# The patch names its cells and nets, and may take spare cells by name.
source $::env(ECO_PATCH)

# LEGALIZE AND REPAIR
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
check_placement

write_stage eco eco [timing_figures]
