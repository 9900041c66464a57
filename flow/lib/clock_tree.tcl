source $flow_dir/lib/kit.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/trees.tcl
read_db [file join $::env(RESULTS_DIR) place placed.odb]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# REGISTER FILE CLOCKS
# The tree builder puts the register files on a macro tree of their own,
# clocked well ahead of the flops, which costs hold buffers at every macro
# input. Their clock pins are taken off before the tree is built, and each
# file gets a buffer of its own beside the nearest leaf, driven from the
# same branch, so that it is clocked with the registers around it.
#
# A register-file clock pin may instead hang on a port clock gate of its own,
# which drives that pin alone. Then the gate's CLK pin is taken off, the gate
# takes the master that regfile_gate_master names, and once the tree is built
# the gate stands where the file's buffer would stand, on the same branch, so
# that the macro pin keeps its arrival. A read clock and a write clock never
# share a gate.
proc port_clock_gate {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    return ""
  }
  if {$loads != 1} {
    error "clock tree: gate [$driver getName] drives $loads pins, not one register-file clock pin"
  }
  return $driver
}

set block [ord::get_db_block]
set detached {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {rclk wclk}} {
      set gate [port_clock_gate $net]
      if {$gate ne ""} {
        set gate_clock [$gate findITerm CLK]
        lappend gated [[$gate_clock getNet] getName] $iterm $gate
        $gate_clock disconnect
        if {[info exists regfile_gate_master]} {
          $gate swapMaster [[ord::get_db] findMaster $regfile_gate_master]
        }
        continue
      }
      lappend pins $iterm
      set root [$net getName]
      $iterm disconnect
    }
  }
  if {[llength $pins]} {
    lappend detached $root $pins
  }
}
puts "clock tree: clock pins of [expr {[llength $detached] / 2}] register files taken off"
if {[llength $gated]} {
  puts "clock tree: [expr {[llength $gated] / 3}] register-file port clock gates taken off"
}

# SPLIT CLOCK GATES
# A gate whose enable comes straight from a port sees the clock at the
# tree's root, ahead of its registers by the depth of its own subtree, and
# loses that time on the port budget. Copies of the gate that each drive
# one cluster keep the subtree one cell deep.
if {[info exists split_clock_gates]} {
  foreach {gate master} $split_clock_gates {
    split_clock_gate $gate $master $clock_cluster_size
  }
  detailed_placement
  global_connect
}

# PORT BUFFERS
# Every input that switches meets a buffer before any logic.
buffer_ports -inputs
if {[info exists buffer_outputs] && $buffer_outputs} {
  buffer_ports -outputs
}
detailed_placement

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

foreach {root pins} $detached {
  set leaf [nearest_leaf [$block findNet $root] [lindex $pins 0]]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set branch [[$driver findITerm A] getNet]
  set names {}
  foreach iterm $pins {
    $iterm connect $branch
    lappend names [$iterm getName /]
  }
  set inst [[lindex $pins 0] getInst]
  lassign [$driver getLocation] x y
  set unit [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $names] \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
    -buffer_name clkbuf_regfile -net_name clknet_regfile
  puts "clock tree: [$inst getName] on a buffer from [$branch getName]"
}

# Every gate's leaf is found before any gate joins the tree, so that no gate
# is taken for a register of a leaf.
set gate_places {}
foreach {root iterm gate} $gated {
  set leaf [nearest_leaf [$block findNet $root] $iterm]
  foreach load [$leaf getITerms] {
    if {[$load isOutputSignal]} {
      set driver [$load getInst]
    }
  }
  lappend gate_places $gate $driver
}
foreach {gate driver} $gate_places {
  set branch [[$driver findITerm A] getNet]
  [$gate findITerm CLK] connect $branch
  lassign [$driver getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "clock tree: [$gate getName] ([[$gate getMaster] getName]) on [$branch getName] beside [$driver getName]"
}
detailed_placement
set_propagated_clock [all_clocks]

# TOP REGISTERS AGAINST THE PARTITIONS
# The tree builder balances the top's registers against the latest register
# of each partition, the max_clock_tree_path of its view, while every port
# budget counts from the mean. Stages above the top's registers are taken
# out for as long as that brings the means closer at both corners.
if {[llength $block_views]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set root [[$block findBTerm clk] getNet]
  set offsets [lmap corner {ss ff} {partition_offset $corner}]
  puts "clock tree: top registers [lmap offset $offsets {format %.1f $offset}] ps after the partitions' at SS and FF"
  while {[set stage [top_register_stage $root]] ne ""} {
    set name [$stage getName]
    set shifted [lmap corner {ss ff} offset $offsets {
      expr {$offset - [pin_latency [get_pins $name/Y] $corner] + [pin_latency [get_pins $name/A] $corner]}
    }]
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    if {[tcl::mathfunc::max {*}[lmap offset $shifted {expr {abs($offset)}}]] >= $worst} {
      break
    }
    remove_buffers [get_cells $name]
    estimate_parasitics -placement
    set offsets [lmap corner {ss ff} {partition_offset $corner}]
    puts "clock tree: $name taken out, top registers [lmap offset $offsets {format %.1f $offset}] ps after the partitions' at SS and FF"
  }
}

# PORT BUDGETS
# The constraints place port delays against the mean clock arrival at the
# registers once the tree is built, so they are read again behind it.
estimate_parasitics -placement
read_constraints

# TIMING REPAIR
# scan_en stays free, so the shift paths through SI get their hold repair
# in the same pass as the functional paths.
set_max_fanout $scan_max_fanout [current_design]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# REPORTS
set figures [timing_figures]
if {[info exists loop_start]} {
  dict set figures loop_slack_ns [format %.3f [path_slack $loop_start]]
}
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
global_connect
stage_checks clock
tree_checks $scan_max_fanout
write_stage clock clocked $figures
