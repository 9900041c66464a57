# SETTINGS
set level $::env(PORT_LEVEL)
set corner $::env(PORT_CORNER)
set netlist $::env(PORT_NETLIST)
set spef $::env(PORT_SPEF)
set report_dir $::env(PORT_REPORT_DIR)
set platform $::env(PLATFORM_DIR)
set constraints [list constraints/$level.sdc]
if {[info exists ::env(PORT_SDC)]} {
  set constraints [string map [list LEVEL $level] $::env(PORT_SDC)]
}
set name "$level [string tolower $corner]"
set limit 60.0

# INPUTS
set missing {}
foreach file [list $netlist $spef {*}$constraints] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL port clocks $name: [llength $missing] inputs missing, first [lindex $missing 0]"
  exit 1
}
file mkdir $report_dir

set failed [catch {
  # LIBRARIES AND NETLIST
  # The register files have a typical view only, which serves both corners.
  # At the top the partitions stay black boxes, so that only the top's own
  # registers count towards its mean.
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_VT_TAG_nldm_211120.lib.gz INVBUF_VT_TAG_nldm_220122.lib.gz
                   OA_VT_TAG_nldm_211120.lib.gz SIMPLE_VT_TAG_nldm_211120.lib.gz
                   SEQ_VT_TAG_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt TAG $corner] $group]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $netlist
  link_design $level

  # CONSTRAINTS AND PARASITICS
  # The SDC sets the port loads, so the parasitics are read after it.
  set clock_tree_built 1
  foreach file $constraints {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  read_spef $spef

  # MEAN ARRIVAL
  # Without the LEF views the mean also counts the read clock of each
  # register file, which moves it by less than 0.4 ps.
  set mean [mean_clock_arrival clk]
  set sinks [llength [all_registers -clock clk -edge_triggered -clock_pins]]
} error]
if {$failed} {
  puts "FAIL port clocks $name: $error"
  exit 1
}
if {$mean <= 0} {
  puts "FAIL port clocks $name: clk has no propagated arrival at its registers"
  exit 1
}
puts [format "port clocks %s: mean arrival on clk %.1f ps over %d register clock pins" $name $mean $sinks]

# PORT REGISTERS
# Clock, scan and scan enable ports are left out. Register files are no
# sinks of the tree and have no D pin.
set skipped [list scan_*]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
proc functional_ports {ports skipped} {
  set kept {}
  foreach port $ports {
    set port_name [get_full_name $port]
    set match 0
    foreach pattern $skipped {
      if {[string match $pattern $port_name]} {
        set match 1
      }
    }
    if {!$match} {
      lappend kept $port
    }
  }
  return $kept
}

set on_clk {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_memory]} {
    dict set on_clk [get_full_name $cell] $pin
  }
}

set groups {inputs {} outputs {}}
set ports [functional_ports [all_inputs] $skipped]
if {[llength $ports] > 0} {
  foreach pin [get_fanout -from $ports -flat -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $on_clk $cell] && [get_property $pin lib_pin_name] eq "D"} {
      dict set groups inputs $cell 1
    }
  }
}
set ports [functional_ports [all_outputs] $skipped]
if {[llength $ports] > 0} {
  foreach pin [get_fanin -to $ports -flat -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $on_clk $cell]} {
      dict set groups outputs $cell 1
    }
  }
}

# ARRIVALS
# Each register's arrival is taken midway between early and late, as the
# mean is.
set results {}
set report [open $report_dir/[string map {" " _} $name].rpt w]
puts $report [format "mean arrival on clk %.3f ps" $mean]
foreach group {inputs outputs} {
  set registers [lsort [dict keys [dict get $groups $group]]]
  if {[llength $registers] == 0} {
    lappend results FAIL "$group: no port registers on clk found" {}
    continue
  }
  set arrivals {}
  foreach register $registers {
    set pin [dict get $on_clk $register]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp -line {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
      lappend results FAIL "$group: no rising clk arrival at [get_full_name $pin]" {}
      set arrivals {}
      break
    }
    set arrival [expr {($early + $late) / 2}]
    set offset [expr {$arrival - $mean}]
    lappend arrivals [list [expr {abs($offset)}] $register $arrival $offset]
    puts $report [format "%-7s %10.3f %+9.3f  %s" $group $arrival $offset $register]
  }
  if {[llength $arrivals] == 0} {
    continue
  }

  set times [lmap entry $arrivals {lindex $entry 2}]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ranked [lsort -real -decreasing -index 0 $arrivals]
  set farthest [lindex $ranked 0 0]
  set verdict [expr {$farthest <= $limit ? "PASS" : "FAIL"}]
  set worst {}
  if {$verdict eq "FAIL"} {
    foreach entry [lrange $ranked 0 4] {
      lassign $entry distance register arrival offset
      lappend worst [format "%s at %.1f ps, %+.1f ps from the mean" $register $arrival $offset]
    }
  }
  lappend results $verdict [format "%s: %d registers at %.1f min, %.1f mean, %.1f max ps, farthest %.1f ps from the mean (limit %.0f)" \
    $group [llength $arrivals] [tcl::mathfunc::min {*}$times] $average [tcl::mathfunc::max {*}$times] $farthest $limit] $worst
}
close $report

set failures 0
foreach {verdict text worst} $results {
  puts "$verdict port clocks $name $text"
  foreach line $worst {
    puts "  $line"
  }
  if {$verdict ne "PASS"} {
    incr failures
  }
}
puts "port clocks $name: [expr {[llength $results] / 3 - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
