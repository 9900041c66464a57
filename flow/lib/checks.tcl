# STAGE CHECKS
# Run at the end of a stage; each failure prints one FAIL line, and the stage
# stops before it writes its database.

# Every supply pin of every instance on a supply net.
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 5} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    puts "FAIL supply: $open supply pins on no net"
  }
  return $open
}

# Macros placed and fixed, upright, inside the core and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FAIL macro $name: not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "FAIL macro $name: orientation [$inst getOrient]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAIL macro $name: outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
          [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        puts "FAIL macro $name: overlaps [$other getName]"
        incr faults
      }
    }
  }
  return $faults
}

# No endpoint left untimed. The graph is built first, so that the check's
# report holds only its own findings, a heading line and then one indented
# pin a line. The scan enable port and pins are passed over: the flow leaves
# scan_en free of its case analysis, and sign-off holds it constant in every
# mode.
proc check_endpoints {report} {
  report_worst_slack -max > /dev/null
  check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -verbose > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set untimed {}
  foreach line $lines {
    if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match */SE $pin] && $pin ne "scan_en"} {
      lappend untimed $pin
    }
  }
  if {[llength $untimed]} {
    puts "FAIL constraints: [llength $untimed] untimed endpoints or unclocked registers, such as [lindex $untimed 0], see $report"
    return 1
  }
  return 0
}

proc stage_checks {stage} {
  set report [file join $::env(RESULTS_DIR) $stage check_setup.txt]
  file mkdir [file dirname $report]
  set faults [expr {[check_supply_pins] + [check_macros] + [check_endpoints $report]}]
  if {$faults} {
    error "$stage: $faults check failures"
  }
  puts "checks: supply pins, macros and endpoints clean"
}
