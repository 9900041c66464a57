set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner only. The first file sets the units (ps, fF), and the macros come last.
set libraries {}
foreach vt $::env(SYNTH_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries

# Scan insertion swaps each DFFHQN for the SDFH of the same drive, so flip-flops
# without a scan twin are barred, with latches and asynchronous flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(SYNTH_VT) {
  lappend lefs $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  lappend lefs $platform/lef/$macro.lef
}
read_lef $lefs
flow_source $platform/setRC.tcl

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that sign-off can
# pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options $::env(SYNTH_FILES)
link_design

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A late derate 5% above the layout's leaves room for placement and the tree.
set_timing_derate -late 1.10

# Port budgets count from the mean clock arrival at the registers, so the ports
# must not be charged with the depth of the clock tree.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay as placed, even where their enable is constant.
set clock_gates [get_cells -quiet *.u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -effort high -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt

set cells [get_cells -filter {ref_name =~ *_ASAP7_75t_*}]
set macros [get_cells -filter {ref_name !~ *_ASAP7_75t_*}]
set flops [get_cells -filter {ref_name =~ DFF*}]
set slvt [get_cells -filter {ref_name =~ *_ASAP7_75t_SL}]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
set summary [open $out/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "flip_flops [llength $flops]"
puts $summary "macros [llength $macros]"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_percent %.1f" [expr {100.0 * [llength $slvt] / [llength $cells]}]]
close $summary
