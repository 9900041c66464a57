# SETTINGS
# In the input paths, LEVEL and CORNER (SS or FF) stand for each level and
# corner.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set netlist_path build/signoff/LEVEL/layout/final.v
if {[info exists ::env(FLAT_NETLIST)]} {
  set netlist_path $::env(FLAT_NETLIST)
}
set spef_path build/signoff/LEVEL/parasitics/CORNER.spef
if {[info exists ::env(FLAT_SPEF)]} {
  set spef_path $::env(FLAT_SPEF)
}
set report_dir build/checks/flat_timing
if {[info exists ::env(FLAT_REPORT_DIR)]} {
  set report_dir $::env(FLAT_REPORT_DIR)
}
set constraints [list constraints/windlass_sre.sdc]
if {[info exists ::env(FLAT_SDC)]} {
  set constraints $::env(FLAT_SDC)
}
set platform $::env(PLATFORM_DIR)

# INPUTS
set levels {windlass_sre sre_front sre_slice}
set partitions {u_front sre_front u_slice0 sre_slice u_slice1 sre_slice u_slice2 sre_slice u_slice3 sre_slice}
set spef_corners {ss SS ff FF}
set needed $constraints
foreach level $levels {
  set netlist($level) [string map [list LEVEL $level] $netlist_path]
  lappend needed $netlist($level)
  foreach {corner name} $spef_corners {
    set spef($level,$corner) [string map [list LEVEL $level CORNER $name] $spef_path]
    lappend needed $spef($level,$corner)
  }
}
set missing {}
foreach file [lsort -unique $needed] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL flat timing $mode: [llength $missing] inputs missing, first [lrange $missing 0 2]"
  exit 1
}
file mkdir $report_dir

set failed [catch {
  # LIBRARIES AND NETLISTS
  # The register files have a typical view only, which serves both corners.
  # The kit's clock gates carry a when condition on one CLK to GCLK arc, and
  # with scan_en held high the timer then disables the gate's clock arcs, so
  # that no register behind a gate is timed in shift mode. The sequential
  # cells are read from a copy without that condition, one for each mode so
  # that both modes can run at once.
  set library_copies $report_dir/${mode}_liberty
  file mkdir $library_copies
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_VT_TAG_nldm_211120.lib.gz INVBUF_VT_TAG_nldm_220122.lib.gz
                     OA_VT_TAG_nldm_211120.lib.gz SIMPLE_VT_TAG_nldm_211120.lib.gz} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt TAG $tag] $group]
      }
      set name asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      set stream [open $platform/lib/NLDM/$name]
      set text [read $stream]
      close $stream
      set stream [open $library_copies/$name w]
      puts -nonewline $stream [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $stream
      read_liberty -corner $corner $library_copies/$name
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
  foreach level $levels {
    read_verilog $netlist($level)
  }
  link_design windlass_sre

  # PARASITICS
  # A read with -corner alone replaces the corner's parasitics, so the
  # partitions are added by the name that the first read gave them.
  foreach corner [dict keys $spef_corners] {
    read_spef -corner $corner $spef(windlass_sre,$corner)
    foreach {instance level} $partitions {
      read_spef -name $corner -corner $corner -path $instance $spef($level,$corner)
    }
  }

  # CONSTRAINTS
  # The top's constraints time the whole design. The register files get the
  # partitions' 10% derate here as well. A speed grade's period file comes
  # first in the list.
  set clock_tree_built 1
  foreach file $constraints {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
} error]
if {$failed} {
  puts "FAIL flat timing $mode: $error"
  exit 1
}

# ANNOTATION
# A driver whose net has no load carries no wire, so it is left out.
proc has_load {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    return 1
  }
  set nets [get_nets -quiet -of_objects $pins]
  if {[llength $nets] == 0} {
    return 0
  }
  if {[llength [get_ports -quiet -of_objects $nets]] > 0} {
    return 1
  }
  foreach pin [get_pins -quiet -of_objects $nets] {
    if {[get_property $pin direction] eq "input" || [get_property $pin is_hierarchical]} {
      return 1
    }
  }
  return 0
}

set unannotated 0
set partial 0
set annotation_read 0
foreach corner [dict keys $spef_corners] {
  with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
  set stream [open $report_dir/${mode}_${corner}_annotation.rpt w]
  puts $stream $annotation
  close $stream
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line match partially]} {
      set section [expr {$partially eq "" ? "none" : "partial"}]
      incr annotation_read
    } elseif {[regexp {^ (\S+)$} $line match name]} {
      if {$section eq "partial"} {
        incr partial
      } elseif {$section eq "none" && [has_load $name]} {
        incr unannotated
      }
    }
  }
}

# CORE PERIOD
# FLAT_CORE_PERIOD_PS names the period that function mode must time, so that
# a period file read after the top's constraints, or not at all, fails.
set results {}
set period [get_property [get_clocks clk] period]
puts [format "flat timing %s: clk period %.0f ps" $mode $period]
if {$mode eq "func" && [info exists ::env(FLAT_CORE_PERIOD_PS)]} {
  set expected $::env(FLAT_CORE_PERIOD_PS)
  lappend results [expr {abs($period - $expected) < 0.5 ? "PASS" : "FAIL"}] \
    [format "period %s: clk at %.0f ps (expected %.0f)" $mode $period $expected]
}

# ENDPOINTS
# A clock that stops at a gate or a tie leaves its registers out of every
# path search below, so each endpoint must be constrained.
set clean [with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}]
set stream [open $report_dir/${mode}_unconstrained.rpt w]
puts $stream $unconstrained
close $stream
if {$clean eq "1"} {
  lappend results PASS "endpoints $mode: 0 unconstrained"
} elseif {$clean eq "0" && [regexp {There are (\d+) unconstrained endpoints} $unconstrained match count]} {
  set first [string trim [lindex [split [string trim $unconstrained] \n] 1]]
  lappend results FAIL "endpoints $mode: $count unconstrained, first $first"
} else {
  lappend results FAIL "endpoints $mode: the unconstrained endpoint report could not be read"
}

# SLACK
foreach corner {ss ff} {
  foreach {check delay} {setup max hold min} {
    # The path objects die with the next search, so their slack is read first.
    set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {$path slack}]
    report_checks -path_delay $delay -scenes $corner -group_path_count 20 -format full_clock \
      > $report_dir/${mode}_${corner}_${check}.rpt
    if {[llength $slacks] == 0} {
      lappend results FAIL "$check $mode $corner: no constrained path"
      continue
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    lappend results $verdict [format "%s %s %s: worst slack %+.3f ns" $check $mode $corner [expr {$slack * 1e9}]]
  }
}
if {$annotation_read != 2 * [dict size $spef_corners]} {
  lappend results FAIL "parasitics $mode: the annotation report could not be read"
} else {
  lappend results [expr {$unannotated + $partial == 0 ? "PASS" : "FAIL"}] \
    "parasitics $mode: $unannotated drivers without parasitics, $partial only in part"
}

set failures 0
foreach {verdict text} $results {
  puts "$verdict $text"
  if {$verdict ne "PASS"} {
    incr failures
  }
}
puts "flat timing $mode: [expr {[llength $results] / 2 - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
