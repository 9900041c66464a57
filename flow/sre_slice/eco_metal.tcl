set flow_dir $::env(FLOW_DIR)
source $flow_dir/sre_slice/setup.tcl

# Release 1.0's final slice database, by its absolute path. Its base layers
# are taped out, so this stage changes wires, vias and spare connections only.
set resume_from [list [file normalize $::env(ECO_FROM)]]
source $flow_dir/lib/resume.tcl
set directory [file join $::env(RESULTS_DIR) final]
set work [file join $::env(RESULTS_DIR) trace]
file mkdir $directory $work
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# BASE LAYERS AT THE START
proc base_layers {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_cells [base_layers $block]

# FREE SPARES
# A spare is free while its output drives nothing. The NOR2 and NAND2
# spares serve as inverters with their inputs joined.
set functions {NOR2x1_ASAP7_75t_R nor2 NAND2x1_ASAP7_75t_R nand2}
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_tie_* $name]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
proc spare_counts {free} {
  set counts {}
  foreach master [lsort [dict keys $free]] {
    lappend counts "$master [llength [dict get $free $master]]"
  }
  return [join $counts ", "]
}
puts "metal: free spares at the start: [spare_counts $free]"

# TRACE
# The tracer finds the credit error bit's feedback into its own next-state
# logic and a net that carries the status snapshot's load pulse, and the
# chain of spare gates that masks the one with the other.
write_verilog -remove_cells {TAPCELL*} [file join $work released.v]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries $library_dir/fakeregfile_128x64.lib
set available {}
dict for {master function} $functions {
  if {[dict exists $free $master]} {
    lappend available $function
  }
}
set patch_file [file join $work patch.txt]
exec python3 $flow_dir/lib/metal_trace.py --netlist [file join $work released.v] --top $design \
  --liberty {*}$libraries --hold scan_en=0 --register {u_scheduler.credit_error$*} \
  --pulse-high {u_status.u_snapshot.u_capture_sync.q$*} --pulse-low {u_status.u_snapshot.capture_last$*} \
  --functions {*}$available --patch $patch_file --report [file join $work trace.json] >@ stdout 2>@ stderr

set gates {}
set moves {}
set file [open $patch_file]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    gate {lappend gates [lrange $line 1 end]}
    move {lappend moves [lrange $line 1 end]}
    default {error "metal: unknown edit $line"}
  }
}
close $file

# SPARE CHOICE
# Every pairing of free spares is tried, and the one with the shortest
# estimated wiring taken: from each input net's nearest pin to the gate,
# and from the last gate to the pins it feeds.
proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc nearest_pin {block net_name point} {
  set best 1e30
  foreach iterm [[$block findNet $net_name] getITerms] {
    set best [expr {min($best, [gap [centre $iterm] $point])}]
  }
  return $best
}
set sinks {}
foreach move $moves {
  lassign $move inst_name pin
  lappend sinks [centre [[$block findInst $inst_name] findITerm $pin]]
}
set choices_of {}
foreach gate $gates {
  lassign $gate name function first second
  set masters [dict keys [dict filter $functions value $function]]
  if {$first eq $second} {
    set masters [dict keys $functions]
  }
  set options {}
  foreach master $masters {
    if {[dict exists $free $master]} {
      lappend options {*}[dict get $free $master]
    }
  }
  lappend choices_of $options
}
proc spare_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc chain_cost {block gates chosen sinks} {
  set cost 0.0
  foreach gate $gates inst $chosen {
    lassign $gate name function first second
    set point [spare_point $inst]
    foreach input [lsort -unique [list $first $second]] {
      if {[string match metal_net_* $input]} {
        set source [lindex $chosen [string range $input 10 end]]
        set cost [expr {$cost + [gap [spare_point $source] $point]}]
      } else {
        set cost [expr {$cost + [nearest_pin $block $input $point]}]
      }
    }
  }
  set last [spare_point [lindex $chosen end]]
  foreach sink $sinks {
    set cost [expr {$cost + [gap $last $sink]}]
  }
  return $cost
}
set best {}
set best_cost 1e30
if {[llength $gates] == 1} {
  foreach first [lindex $choices_of 0] {
    set cost [chain_cost $block $gates [list $first] $sinks]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $first]
    }
  }
} elseif {[llength $gates] == 2} {
  foreach first [lindex $choices_of 0] {
    foreach second [lindex $choices_of 1] {
      if {$first eq $second} {
        continue
      }
      set cost [chain_cost $block $gates [list $first $second] $sinks]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $first $second]
      }
    }
  }
}
if {[llength $best] != [llength $gates]} {
  error "metal: no free spares for the [llength $gates] gates of the patch"
}
foreach gate $gates inst $best {
  puts "metal: [lindex $gate 0] ([lindex $gate 1]) on [$inst getName] ([[$inst getMaster] getName])"
}
puts "metal: estimated wiring [format %.1f [expr {$best_cost / $unit}]] um"

# CONNECTIONS
# The incremental session records every edit from here on, so that its end
# routes the touched nets alone.
global_route -start_incremental
set touched {}
set new_nets {}
foreach gate $gates {
  set name [lindex $gate 4]
  odb::dbNet_create $block $name
  lappend new_nets $name
  dict set touched $name 1
}
foreach gate $gates inst $best {
  lassign $gate name function first second output
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 0
      dict set touched [$net getName] 1
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  set inputs [lsort $inputs]
  [$inst findITerm [lindex $inputs 0]] connect [$block findNet $first]
  [$inst findITerm [lindex $inputs 1]] connect [$block findNet $second]
  dict set touched $first 1
  dict set touched $second 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [$block findNet $output]
    }
  }
}
foreach move $moves {
  lassign $move inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [dict size $touched] nets touched: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file [file join $work congestion.rpt]

# DETAILED ROUTE
set report [file join $directory drc.rpt]
detailed_route -output_drc $report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $report]]]]
puts "metal: $violations router violations left"
if {$violations} {
  error "metal: $violations router violations left, see $report"
}

# BASE LAYERS UNCHANGED
# No cell may be created, destroyed, resized, moved or turned, fillers and
# tap cells included.
set end_cells [base_layers $block]
set differences {}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend differences "$name destroyed"
  } elseif {[dict get $end_cells $name] ne $cell} {
    lappend differences "$name $cell -> [dict get $end_cells $name]"
  }
}
dict for {name cell} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend differences "$name created"
  }
}
if {[llength $differences]} {
  foreach line [lrange $differences 0 19] {
    puts "metal: base layers changed: $line"
  }
  error "metal: [llength $differences] cells created, destroyed, resized or moved"
}
puts "metal: [dict size $end_cells] cells, none created, destroyed, resized or moved"

set left $free
foreach inst $best {
  set master [[$inst getMaster] getName]
  dict set left $master [lsearch -all -inline -not -exact [dict get $left $master] $inst]
}
puts "metal: free spares left: [spare_counts $left]"

# FINAL VIEWS
global_connect
stage_checks final
tree_checks $scan_max_fanout
set used {}
foreach inst $best {
  dict incr used [[$inst getMaster] getName]
}
write_stage final final [dict create router_violations $violations \
  metal_spares_used [llength $best] metal_nets_touched [dict size $touched] \
  metal_cells_changed [llength $differences]]
set file [open [file join $work spares.txt] w]
puts $file "used [join [lmap {master count} $used {list $master $count}] {, }]"
foreach gate $gates inst $best {
  puts $file "gate [lindex $gate 0] [lindex $gate 1] [$inst getName] [[$inst getMaster] getName]"
}
puts $file "left [spare_counts $left]"
puts $file "touched [lsort [dict keys $touched]]"
close $file

# EXTRACTION
set spef [file join $directory final.spef]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $spef
}
read_constraints

# NEW PATHS
# Through the spares in both modes, setup and hold at both corners.
set pins {}
foreach inst $best {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set file [open [file join $directory new_paths.txt] w]
foreach {mode scan} {func 0 shift 1} {
  set_case_analysis $scan [get_ports scan_en]
  foreach corner {ss ff} {
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_pins [lindex $pins end]] -corner $corner -path_delay $delay]
      set slack [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
      puts $file "$mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack ps"
      puts "metal: new path $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack ps"
    }
  }
  unset_case_analysis [get_ports scan_en]
}
close $file
read_constraints

# REPORTS
set figures [routed_figures]
set file [open [file join $directory figures.txt] a]
dict for {figure value} $figures {
  puts $file "$figure $value"
  puts "figure: $figure $value"
}
close $file
foreach corner {ss ff} {
  report_checks -through [get_pins [lindex $pins end]] -corner $corner -path_delay min_max -format full_clock_expanded
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
