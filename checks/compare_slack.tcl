# SETTINGS
set netlist $::env(COMPARE_NETLIST)
set spef $::env(COMPARE_SPEF)
set constraints $::env(COMPARE_SDC)
set margin $::env(COMPARE_MARGIN_PS)
set report_dir $::env(COMPARE_REPORT_DIR)
set platform $::env(PLATFORM_DIR)
set name [file tail [file dirname [file dirname $netlist]]]

# INPUTS
set missing {}
foreach file [list $netlist $spef {*}$constraints] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL compare slack $name: [llength $missing] inputs missing, first [lindex $missing 0]"
  exit 1
}
file mkdir $report_dir

set failed [catch {
  # LIBRARIES AND NETLIST
  # Slow corner only. The register files have a typical view, which the
  # constraints derate.
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz
                   OA_VT_SS_nldm_211120.lib.gz SIMPLE_VT_SS_nldm_211120.lib.gz
                   SEQ_VT_SS_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $group]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_verilog $netlist
  link_design sre_slice

  # CONSTRAINTS AND PARASITICS
  # The constraints pick their reference registers from the clock arrivals,
  # so they are read again once the parasitics are in, as the flow does.
  set ::env(SIGNOFF_MODE) func
  set clock_tree_built 1
  foreach file $constraints {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
  foreach file $constraints {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]

  # PATH ENDS
  # Synthesis keeps only register, clock gate and macro names, so every set
  # is bounded by those. The table's read data reaches nothing but the stored
  # compare, so the end points in its fanout are the consumers of applied:
  # the tables' write enables and the registers that applied feeds.
  set read_data [get_pins {u_shard.g_table[*].u_table.u_macro/rdata_out[*]}]
  set consumers [get_fanout -from $read_data -flat -endpoints_only]
  set versions [get_cells {u_shard.decision_version[*]*}]
  set targets [get_cells {target_version[*]*}]
  set records [get_cells {record_version[*]*}]
  set forward_end [get_pins {u_shard.newer_than_last*/D}]
  foreach {set_name objects} [list "table read data" $read_data "applied consumers" $consumers \
                                "decision version" $versions "target version" $targets \
                                "record version" $records "forward register" $forward_end] {
    if {[llength $objects] == 0} {
      error "no $set_name found"
    }
  }
  set write_enables 0
  foreach pin $consumers {
    if {[get_property $pin lib_pin_name] eq "wen_in"} {
      incr write_enables
    }
  }

  # PATH SETS
  set path_sets [list \
    stored  "table read data through the stored compare to applied" \
            [list -through $read_data -to $consumers] \
    filter  "version and target registers through the filter compare to applied" \
            [list -from [concat $versions $targets] -to $consumers] \
    forward "record and decision version through the forward compare" \
            [list -from [concat $records $versions] -to $forward_end]]
} error]
if {$failed} {
  puts "FAIL compare slack $name: $error"
  exit 1
}
puts [format "compare slack %s: clk period %.0f ps, %d read data pins, %d consumers of applied (%d write enables)" \
  $name [get_property [get_clocks clk] period] [llength $read_data] [llength $consumers] $write_enables]

# SLACK
set failures 0
set report [open $report_dir/$name.rpt w]
foreach {key description options} $path_sets {
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL compare slack $name $key: no constrained path ($description)"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set end [get_full_name [$path pin]]

  # The report frees the paths found above, so it comes last.
  with_output_to_variable text [list report_checks {*}$options -path_delay max -format full_clock_expanded -digits 1]
  regexp -line {^Startpoint: (\S+)} $text match start
  set verdict [expr {$slack >= $margin ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s compare slack %s %s: %+.1f ps (at least %+.1f), %s to %s" \
    $verdict $name $key $slack $margin $start $end]
  puts $report "== $key: $description\n$text"
}
close $report
puts "compare slack $name: [expr {[llength $path_sets] / 3 - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
