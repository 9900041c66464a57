set flow_dir $::env(FLOW_DIR)
source $flow_dir/sre_front/setup.tcl
source $flow_dir/lib/eco_round.tcl
