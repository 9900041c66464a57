# AREA FIGURES
# Utilization counts cells, taps and macros over the core, as the sign-off
# placement check does. Fill and decap cells are left out.
proc area_figures {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set figures [dict create \
    die_width_um [expr {[$die dx] / $unit}] die_height_um [expr {[$die dy] / $unit}] \
    core_width_um [expr {[$core dx] / $unit}] core_height_um [expr {[$core dy] / $unit}]]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match {FILL*} $name] || [string match {DECAP*} $name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match {SDF*} $name] || [string match {DFF*} $name]} {
      incr flops
    }
    if {[string match {*_SL} $name]} {
      incr slvt
    }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / $unit / $unit}]
  dict set figures cells $cells
  dict set figures registers $flops
  dict set figures cell_area_um2 [format %.1f $cell_area]
  dict set figures macro_area_um2 [format %.1f $macro_area]
  dict set figures core_area_um2 [format %.1f $core_area]
  dict set figures utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict set figures slvt_pct [format %.2f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  return $figures
}

# TIMING FIGURES
# Setup is taken at the slow corner and hold at the fast one, both with
# ideal clocks until the tree is built.
proc timing_figures {} {
  estimate_parasitics -placement
  return [dict create \
    setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
    hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
    hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]]
}

# STAGE OUTPUT
# Each stage leaves a database, a DEF for the open tools, a netlist and a
# file of figures, one name and value a line.
proc write_stage {stage name {figures {}}} {
  set directory [file join $::env(RESULTS_DIR) $stage]
  file mkdir $directory
  set figures [dict merge [area_figures] $figures]
  set file [open [file join $directory figures.txt] w]
  dict for {figure value} $figures {
    puts $file "$figure $value"
    puts "figure: $figure $value"
  }
  close $file
  write_def [file join $directory $name.def]
  write_verilog -remove_cells {TAPCELL*} [file join $directory $name.v]
  write_db [file join $directory $name.odb]
}

# Worst setup slack of the paths that start at the given registers.
proc path_slack {registers} {
  set slack 1e30
  foreach path [find_timing_paths -from [get_cells $registers] -path_delay max -group_path_count 100] {
    set slack [expr {min($slack, [$path slack])}]
  }
  return [expr {$slack * 1e9}]
}

# Worst and total slack at one corner, in ns.
proc corner_slack {corner delay} {
  set worst 1e30
  set total 0.0
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [$path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {$worst == 1e30} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
    set worst [$path slack]
  }
  return [list [format %.3f [expr {$worst * 1e9}]] [format %.3f [expr {$total * 1e9}]]]
}

# Setup and hold at both corners, on whatever parasitics the timer holds.
proc routed_figures {} {
  set figures {}
  foreach corner {ss ff} {
    lassign [corner_slack $corner max] wns tns
    dict set figures setup_wns_${corner}_ns $wns
    dict set figures setup_tns_${corner}_ns $tns
    lassign [corner_slack $corner min] wns tns
    dict set figures hold_wns_${corner}_ns $wns
    dict set figures hold_tns_${corner}_ns $tns
  }
  return $figures
}
