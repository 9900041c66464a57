set flow_dir $::env(FLOW_DIR)
set level $::env(DESIGN_NAME)
source $flow_dir/$level/setup.tcl
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/scan.tcl
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
# A DEF carries no core area, and the outlines have no core margin, so the
# die stands for the core.
set die [$block getDieArea]
set core $die
set passed 0
set failed 0

proc verdict {name faults} {
  global passed failed
  if {[llength $faults] == 0} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name: [llength $faults] faults, first [lrange $faults 0 4]"
    incr failed
  }
}

proc um {value} {
  global unit
  return [format %.3f [expr {$value / $unit}]]
}

# TARGETS
# Edge of each port group, the first pattern that matches a port deciding.
set sides [dict create \
  sre_slice {
    left {dist_* cr_* ctl_* st_* clk rst_n}
    right {mw_*}
    top {ring_so}
    bottom {ring_* scan_*}
  } \
  sre_front {
    left {jin_* clk rst_n}
    right {dist_* cr_*}
    top {ctl_* st_* ring_si}
    bottom {ring_* scan_*}
  } \
  windlass_sre {
    left {jin_* clk rst_n}
    right {mw*}
    top {frz_*}
    bottom {ring_* scan_*}
  }]
set top_layer [dict get {sre_slice M6 sre_front M6 windlass_sre M7} $level]
set pin_layers [dict create left $side_pin_layer right $side_pin_layer \
  top $end_pin_layer bottom $end_pin_layer]

# UTILIZATION
if {[info exists utilization_target]} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {FILL*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  set faults {}
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend faults "[format %.2f $utilization]% against $utilization_target +- $utilization_tolerance"
  }
  verdict "utilization [format %.2f $utilization]%" $faults
}

# ROUTING LAYERS
set faults {}
foreach setting [list $signal_layers $clock_layers] {
  set highest [lindex [split $setting -] end]
  if {$highest ne $top_layer} {
    lappend faults "layers $setting end at $highest, not $top_layer"
  }
}
set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getGeometries] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
      lappend faults "[$net getName] on [[$shape getTechLayer] getName]"
      break
    }
  }
}
verdict "signal routing up to $top_layer" $faults

# A partition's abstract, which the top reads, must leave the layers above
# its own free for the top.
if {$level ne "windlass_sre"} {
  set faults {}
  set abstract [open [file join $::env(RESULTS_DIR) abstract $level.lef]]
  set above {}
  foreach {match layer} [regexp -all -inline {LAYER\s+(\S+)\s*;} [read $abstract]] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $top_number} {
      dict set above $layer 1
    }
  }
  close $abstract
  foreach layer [dict keys $above] {
    lappend faults "abstract uses $layer"
  }
  verdict "abstract within $top_layer" $faults
}

# PIN SIDES
set faults {}
set sided {}
dict for {edge patterns} [dict get $sides $level] {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || [dict exists $sided $name]} {
        continue
      }
      dict set sided $name $edge
      set pins [$bterm getBPins]
      if {[llength $pins] == 0} {
        lappend faults "$name unplaced"
        continue
      }
      foreach box [[lindex $pins 0] getBoxes] {
        set at [dict create left [expr {[$box xMin] == [$die xMin]}] \
          right [expr {[$box xMax] == [$die xMax]}] \
          bottom [expr {[$box yMin] == [$die yMin]}] \
          top [expr {[$box yMax] == [$die yMax]}]]
        if {![dict get $at $edge]} {
          lappend faults "$name off the $edge edge"
        }
        if {[[$box getTechLayer] getName] ne [dict get $pin_layers $edge]} {
          lappend faults "$name on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $sided [$bterm getName]]} {
    lappend faults "[$bterm getName] has no side"
  }
}
verdict "pin sides and layers" $faults

# SUPPLY PINS
# The partitions offer their M6 straps, the top its M9 straps.
set faults {}
set supply_layer [dict get {sre_slice M6 sre_front M6 windlass_sre M9} $level]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend faults "no $net pins"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend faults "$net pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "supply pins on $supply_layer" $faults

# MACROS
# Register files stand upright, R0 or MY, each touching an edge of the core.
set faults {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match {fakeregfile_*} [$master getName]]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[$inst getName] in [$inst getOrient]"
  }
  if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]
      && [$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
    lappend faults "[$inst getName] touches no core edge"
  }
}
set expected [dict get {sre_slice 8 sre_front 5 windlass_sre 0} $level]
if {$macros != $expected} {
  lappend faults "$macros register files, not $expected"
}
verdict "register files upright and flush" $faults

# TOP FLOORPLAN
# Keep-out empty of cells and of wires up to M7, slices in one column on the
# east edge with channels of at most 12 um, model ports beside their slice.
if {$level eq "windlass_sre"} {
  set faults {}
  set keepout [list [expr {[$die xMax] - round($keepout_size * $unit)}] \
    [expr {[$die yMax] - round($keepout_size * $unit)}] [$die xMax] [$die yMax]]
  lassign $keepout kx1 ky1 kx2 ky2
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $kx1 && [$box yMax] > $ky1} {
      lappend faults "cell [$inst getName] in the keep-out"
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $kx1 && [$box yMax] > $ky1} {
      lappend faults "row [$row getName] in the keep-out"
    }
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer $keepout_layers {
    if {$layer ni $covered} {
      lappend faults "no $layer obstruction over the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9} && [$box xMax] > $kx1 && [$box yMax] > $ky1} {
          lappend faults "[$net getName] $layer strap in the keep-out"
        }
      }
    }
  }
  verdict "keep-out crossed only by M8 and M9" $faults

  # Every partition instance must be crossed by M7 straps of both supplies,
  # which reach its M6 straps wherever it stands.
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    foreach net {VDD VSS} {
      set crossing 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
              && [$box yMin] <= [$outline yMin] && [$box yMax] >= [$outline yMax]
              && [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]} {
            incr crossing
          }
        }
      }
      if {$crossing == 0} {
        lappend faults "no $net M7 strap across [$inst getName]"
      }
    }
  }
  verdict "M7 straps across every partition" $faults

  set faults {}
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sre_slice"} {
      lappend slices [list [[$inst getBBox] yMin] $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set west {}
  set previous ""
  foreach item $slices {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    lappend west [$box xMin]
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] in [$inst getOrient]"
    }
    if {[$die xMax] - [$box xMax] > round(5 * $unit)} {
      lappend faults "[$inst getName] [um [expr {[$die xMax] - [$box xMax]}]] um from the east edge"
    }
    if {$previous ne "" && [$box yMin] - [$previous yMax] > round(12 * $unit)} {
      lappend faults "channel below [$inst getName] is [um [expr {[$box yMin] - [$previous yMax]}]] um"
    }
    if {[$box yMax] > $ky1} {
      lappend faults "[$inst getName] reaches the keep-out"
    }
    set previous $box
    set index [string index [$inst getName] end]
    foreach bterm [$block getBTerms] {
      if {![string match "mw${index}_*" [$bterm getName]]} {
        continue
      }
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      if {[$pin yMin] < [$box yMin] || [$pin yMax] > [$box yMax]} {
        lappend faults "[$bterm getName] beside no part of [$inst getName]"
      }
    }
  }
  if {[llength $slices] != 4 || [llength [lsort -unique $west]] != 1} {
    lappend faults "slices not in one column of four"
  }
  verdict "slice column under the keep-out" $faults
}

# NEWEST-WINS LOOP
# The placement's own timing report must show the loop's margin.
if {[info exists loop_start]} {
  set faults {}
  set figures [open [file join [file dirname $::env(DEF_FILE)] figures.txt]]
  set loop_slack ""
  foreach line [split [read $figures] \n] {
    if {[lindex $line 0] eq "loop_slack_ns"} {
      set loop_slack [lindex $line 1]
    }
  }
  close $figures
  if {$loop_slack eq ""} {
    lappend faults "no loop slack reported"
  } elseif {$loop_slack < $loop_margin_ns} {
    lappend faults "$loop_slack ns against $loop_margin_ns"
  }
  verdict "newest-wins loop slack $loop_slack ns" $faults
}

# SCAN CHAINS
# Each chain is walked from scan_in through SI and QN to scan_out. Every scan
# flop must lie on exactly one chain of one clock, and no chain may end on a
# synchronizer's first stage. Plain flops are faults, since every register
# is replaced.
# Scan flops whose SI, and ports, that a net reaches directly or through
# the buffers and inverters that repair put in.
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    lappend sinks "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [scan_is_flop $inst]} {
      lappend sinks $inst
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[scan_sinks $output]
      }
    }
  }
  return $sinks
}

set faults {}
set on_chain {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {bit clock} $scan_chains {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {1} {
    set next ""
    foreach sink [scan_sinks $net] {
      if {$sink eq "port scan_out\[$bit\]"} {
        set ended 1
      } elseif {[lindex $sink 0] ne "port"} {
        set next $sink
      }
    }
    if {$next eq "" || [dict exists $on_chain [$next getName]]} {
      break
    }
    dict set on_chain [$next getName] $bit
    set root [scan_clock_of $next]
    if {$root ne $clock} {
      lappend faults "chain $bit: [$next getName] on $root"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    lappend faults "chain $bit does not reach scan_out\[$bit\]"
  }
  if {$last ne "" && [scan_is_sync_first_stage $last]} {
    lappend faults "chain $bit ends on [$last getName]"
  }
  puts "chain $bit: $length flip-flops on $clock"
}
set flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match {DFF*} $name] || [string match {SDFL*} $name]} {
    lappend faults "[$inst getName] is no scan flop"
  }
  if {[scan_is_flop $inst]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend faults "[$inst getName] on no chain"
    }
  }
  if {[string match {SDF*} $name] || [string match {ICG*} $name]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [scan_clock_root $enable] ne "scan_en"} {
      lappend faults "[$inst getName] SE not on scan_en"
    }
  }
}
verdict "scan chains ($flops scan flops)" $faults

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
