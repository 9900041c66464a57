set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
set resume_from {clock clocked.odb}
source $flow_dir/lib/resume.tcl
set directory [file join $::env(RESULTS_DIR) grt]
file mkdir $directory

# GLOBAL ROUTE
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file [file join $directory congestion.rpt] -verbose

# REPAIR ON ROUTED ESTIMATES
# The incremental session follows the repair's changes and routes them at
# its end.
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
if {$route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists repair_design_after_hold]} {
  repair_design
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $directory congestion_after.rpt]
estimate_parasitics -global_routing

# REPORTS
set figures [routed_figures]
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
global_connect
stage_checks grt
tree_checks $scan_max_fanout

# Detailed routing is only worth its time on a design that nearly meets.
set setup_wns [dict get $figures setup_wns_ss_ns]
set hold_wns [dict get $figures hold_wns_ff_ns]
write_stage grt grt $figures
if {$setup_wns < -$route_slack_limit || $hold_wns < -$route_slack_limit} {
  error "global route: setup $setup_wns ns, hold $hold_wns ns, beyond $route_slack_limit ns"
}
