set flow_dir $::env(FLOW_DIR)
source $flow_dir/sre_slice/setup.tcl
source $flow_dir/lib/clock_tree.tcl
