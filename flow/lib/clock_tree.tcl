source $flow_dir/lib/kit.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
read_db [file join $::env(RESULTS_DIR) place placed.odb]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The constraints place port delays against the mean clock arrival at the
# registers once the tree is built, so they are read again behind it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement

# REPORTS
write_stage clock clocked [timing_figures]
