set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
set directory [file join $::env(RESULTS_DIR) abstract]

# ABSTRACT
if {![info exists ::env(CORNER)]} {
  source $flow_dir/lib/kit.tcl
  read_db [file join $::env(RESULTS_DIR) final final.odb]
  set lef [file join $directory $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  # The blockage of each layer covers the pins on it too: open a notch
  # around each signal pin, as wide as the spacing that the router keeps to
  # the blockage, which it takes for wide metal.
  set tech [ord::get_db_tech]
  set wide [[[ord::get_db_block] getDieArea] dx]
  set spacings {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set spacing [expr {double([$layer getSpacing $wide $wide]) / [$tech getDbUnitsPerMicron]}]
      lappend spacings "[$layer getName]=$spacing"
    }
  }
  puts [exec python3 $flow_dir/lib/open_pins.py $lef {*}$spacings]
  exit
}

# TIMING VIEW
# One corner in the session, and constraints without set_driving_cell: the
# model would otherwise carry the port driver's delay into every arc.
set corner $::env(CORNER)
set timing_corners [list $corner [string toupper $corner]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/corners.tcl
read_db [file join $::env(RESULTS_DIR) final final.odb]

set source [open $::env(SDC_FILE)]
set view_sdc [file join $directory view.sdc]
set sink [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $source
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef [file join $::env(RESULTS_DIR) final final.spef]

# The top balances its own registers against this mean.
set file [open [file join $directory clock_arrival_$corner.txt] w]
puts $file "clk [format %.1f [mean_clock_arrival clk]]"
close $file

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $directory timing_$corner.lib]
