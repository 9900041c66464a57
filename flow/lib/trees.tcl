# CLOCK AND ENABLE TREES

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin in {clk rclk wclk ring_clk}}]
  }
  return [expr {$pin eq "CLK" && [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# Nets below a root net through buffers and, where asked, inverters, each
# with the number of inversions on its way from the root.
proc driven_nets {root {inverters 0}} {
  set cells [expr {$inverters ? {^(BUF|HB|INV|CKINV)} : {^(BUF|HB)}}]
  set found [list $root 0]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp $cells $master]} {
        continue
      }
      set next [expr {[string match *INV* $master] ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet] $next
          lappend queue [$output getNet] $next
        }
      }
    }
  }
  return $found
}

# The leaf net of a root's tree whose driver stands nearest to a pin.
proc nearest_leaf {root iterm} {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach {net parity} [driven_nets $root] {
    set driver ""
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      } elseif {[is_clock_sink $load] && ![[[$load getInst] getMaster] isBlock]} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf of [$root getName] drives a register"
  }
  return $best
}

# Every clock port reaches its sinks through a tree, and scan_en reaches
# every scan enable through buffers of bounded fanout.
proc tree_checks {max_fanout} {
  set block [ord::get_db_block]
  set faults 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[is_clock_sink $iterm]} {
        incr sinks
      }
    }
    if {$sinks > 1} {
      puts "FAIL clock tree: port [$bterm getName] drives $sinks clock pins with no tree between"
      incr faults
    }
  }

  set enables 0
  set inverted 0
  set widest 0
  set reached {}
  foreach {net parity} [driven_nets [[$block findBTerm scan_en] getNet] 1] {
    dict set reached $net 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getName] eq "SE"} {
          incr enables
          incr inverted $parity
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set scan_cells 0
  set stray ""
  foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se ne "NULL"} {
      incr scan_cells
      if {$stray eq "" && ![dict exists $reached [$se getNet]]} {
        set stray [$se getName /]
        foreach iterm [[$se getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            append stray " driven by [[[$iterm getInst] getMaster] getName]"
          }
        }
      }
    }
  }
  if {$widest > $max_fanout} {
    puts "FAIL scan enable: a net of its tree drives $widest pins, over $max_fanout"
    incr faults
  }
  if {$inverted} {
    puts "FAIL scan enable: $inverted SE pins take it inverted"
    incr faults
  }
  if {$enables != $scan_cells} {
    puts "FAIL scan enable: reaches $enables of $scan_cells SE pins through buffers and inverters; not $stray"
    incr faults
  }
  if {$faults} {
    error "trees: $faults check failures"
  }
  puts "trees: every clock port buffered; scan_en reaches $enables SE pins, fanout $widest at most"
}

# Copies of a clock gate, each driving one cluster of the gate's registers
# straight, so that the tree below each copy is one cell deep.
proc split_clock_gate {name master cluster_size} {
  set block [ord::get_db_block]
  set gate [$block findInst $name]
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      set box [$iterm getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set count [expr {int(ceil([llength $sinks] / double($cluster_size)))}]
  $gate swapMaster [[ord::get_db] findMaster $master]
  if {$count < 2} {
    return
  }

  # Columns by x, then clusters by y within each column
  set columns [expr {max(1, int(round(sqrt($count))))}]
  set sinks [lsort -integer -index 0 $sinks]
  set groups {}
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set share [expr {$count * ($column + 1) / $columns - $count * $column / $columns}]
    set end [expr {[llength $sinks] * ($column + 1) / $columns}]
    set strip [lsort -integer -index 1 [lrange $sinks $start [expr {$end - 1}]]]
    for {set part 0} {$part < $share} {incr part} {
      set from [expr {[llength $strip] * $part / $share}]
      set to [expr {[llength $strip] * ($part + 1) / $share - 1}]
      lappend groups [lrange $strip $from $to]
    }
    set start $end
  }

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_$index"]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  puts "clock tree: $name split into [llength $groups] gates of $cluster_size registers at most"
}

# TOP REGISTERS AGAINST THE PARTITIONS
# Latency of a clock at a pin at one corner, midway between early and late.
proc pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Mean register arrival that each partition wrote beside its views.
proc partition_means {corner} {
  set means {}
  foreach block $::block_views {
    set file [open [file join $block abstract clock_arrival_$corner.txt]]
    dict set means [file tail $block] [lindex [read $file] 1]
    close $file
  }
  return $means
}

# Offset of the top's registers from the partitions' registers on clk at a
# corner, the latter averaged over all partition instances.
proc partition_offset {corner} {
  set means [partition_means $corner]
  set sum 0.0
  set count 0
  foreach inst [get_cells -filter "is_macro == 1" *] {
    set master [get_property $inst ref_name]
    if {![dict exists $means $master]} {
      continue
    }
    set pin [get_pins [get_full_name $inst]/clk]
    set sum [expr {$sum + [pin_latency $pin $corner] + [dict get $means $master]}]
    incr count
  }
  return [expr {[mean_clock_arrival clk $corner] - $sum / $count}]
}

# Clock sinks below a net, of partitions (blocks 1) or of the level's own
# cells (blocks 0).
proc tree_sinks {root blocks} {
  set count 0
  foreach {net parity} [driven_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_sink $iterm]
          && [[[$iterm getInst] getMaster] isBlock] == $blocks} {
        incr count
      }
    }
  }
  return $count
}

# The first buffer of a tree that lies above every register of the level
# and above no partition.
proc top_register_stage {root} {
  set registers [tree_sinks $root 0]
  set net $root
  while {$net ne ""} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[tree_sinks $output 0] != $registers} {
        continue
      }
      if {[tree_sinks $output 1] == 0} {
        return $inst
      }
      set next $output
    }
    set net $next
  }
  return ""
}
