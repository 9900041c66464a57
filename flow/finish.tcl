set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
set resume_from {route routed.odb}
source $flow_dir/lib/resume.tcl
set directory [file join $::env(RESULTS_DIR) final]
file mkdir $directory

# FILL
# Plain fillers only: decap cells laid after routing can break spacing to
# the wires above them.
filler_placement $fill_cells
global_connect
check_placement

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
stage_checks final
tree_checks $scan_max_fanout
write_stage final final [dict create router_violations 0]

# EXTRACTION
set spef [file join $directory final.spef]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $spef
}
read_constraints

# REPORTS
set figures [routed_figures]
if {[info exists loop_start]} {
  dict set figures loop_slack_ns [format %.3f [path_slack $loop_start]]
}
set file [open [file join $directory figures.txt] a]
dict for {figure value} $figures {
  puts $file "$figure $value"
  puts "figure: $figure $value"
}
close $file
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
