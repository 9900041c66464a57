source $flow_dir/lib/kit.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/trees.tcl
read_db [file join $::env(RESULTS_DIR) {*}$resume_from]

# The tree is built, so port delays count from the mean arrival behind it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $scan_max_fanout [current_design]
