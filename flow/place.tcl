set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/checks.tcl
read_db [file join $::env(RESULTS_DIR) floorplan floorplan.odb]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Under the function mode's constant scan_en the optimizer takes every SI
# pin for unused and rewires the chains. The enable is left free here, so
# that shift paths are kept and timed, hold included.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# A quick wire-length placement only gives the scan order.
global_placement -density $place_density

# SCAN CHAINS
scan_stitch $scan_chains

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# SPARE CELLS
# Tied inputs, kept from repair by dont_touch, and placed in a cluster at
# the centre of the registers that a later change will touch: one cluster
# (spare_anchor, spare_cells), or one for each region (spare_regions, each
# with the mix spare_mix, and the region's name in the cells' names).
proc place_spare_cluster {prefix anchor_pattern cells} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set anchor_x 0
  set anchor_y 0
  set anchors [get_cells $anchor_pattern]
  if {[llength $anchors] == 0} {
    error "spares: no register matches $anchor_pattern"
  }
  foreach cell $anchors {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    incr anchor_x $x
    incr anchor_y $y
  }
  set anchor_x [expr {$anchor_x / [llength $anchors] / double($unit)}]
  set anchor_y [expr {$anchor_y / [llength $anchors] / double($unit)}]
  set spares {}
  set tie_nets {}
  set index 0
  foreach {master count} $cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set row [expr {$index / 8}]
      set x [expr {$anchor_x + 1.08 * ($index % 8 - 4)}]
      set y [expr {$anchor_y + 0.27 * ($row - 5)}]
      if {$index % 8 == 0} {
        set tie_name spare_tie_${prefix}$row
        place_inst -name $tie_name -cell TIELOx1_ASAP7_75t_R -location [list [expr {$x - 1.08}] $y]
        set tie_net [odb::dbNet_create $block ${tie_name}_low]
        [[$block findInst $tie_name] findITerm L] connect $tie_net
        lappend spares $tie_name
        lappend tie_nets ${tie_name}_low
      }
      set name spare_${prefix}[incr index]
      place_inst -name $name -cell $master -location [list $x $y]
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spares $name
    }
  }
  set_dont_touch $spares
  set_dont_touch $tie_nets
  global_connect
  puts "spares: [expr {$prefix eq {} ? {} : "[string trimright $prefix _] "}]$index cells at ([format %.1f $anchor_x], [format %.1f $anchor_y])"
}
if {[info exists spare_cells]} {
  place_spare_cluster {} $spare_anchor $spare_cells
}
if {[info exists spare_regions]} {
  foreach {region anchor_pattern} $spare_regions {
    place_spare_cluster ${region}_ $anchor_pattern $spare_mix
  }
}

# DESIGN RULES
# scan_en and the resets reach thousands of pins; a fanout bound makes
# repair_design build buffer trees for them.
estimate_parasitics -placement
set_max_fanout $scan_max_fanout [current_design]
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
set figures [timing_figures]
if {[info exists loop_start]} {
  dict set figures loop_slack_ns [format %.3f [path_slack $loop_start]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
global_connect
stage_checks place
write_stage place placed $figures
