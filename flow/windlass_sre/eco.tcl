set flow_dir $::env(FLOW_DIR)
source $flow_dir/windlass_sre/setup.tcl
source $flow_dir/lib/eco_round.tcl
