set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
set resume_from {grt grt.odb}
source $flow_dir/lib/resume.tcl
set directory [file join $::env(RESULTS_DIR) route]
file mkdir $directory

# DETAILED ROUTE
set report [file join $directory drc.rpt]
detailed_route -output_drc $report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $report]]]]
puts "route: $violations violations left"

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing unless they are
# added; it is kept so that a changed LEF is seen.
set antennas [check_antennas -report_file [file join $directory antenna.rpt]]

# REPORTS
global_connect
stage_checks route
write_stage route routed [dict create router_violations $violations antenna_violations $antennas]
if {$violations} {
  error "route: $violations violations left, see $report"
}
