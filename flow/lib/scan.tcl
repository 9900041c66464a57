# SCAN FLOPS
# OpenROAD's scan replacement fails on this kit, so each DFFHQNx<n> is
# replaced here by SDFHx<n> of the same drive and threshold. The instance
# keeps its name, so that registers still match the RTL. SDFHx<n> has only
# QN, which holds the inverse of SI in shift mode, so every chain inverts at
# each stage.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flip-flops replaced by scan flip-flops"
  return $swapped
}

# CLOCK DOMAIN OF A REGISTER
# Follows the clock pin back through buffers, inverters and clock gates to a
# port, and returns the port's name.
proc scan_clock_root {net} {
  global scan_root_cache
  set start $net
  while {1} {
    if {[info exists scan_root_cache($net)]} {
      set root $scan_root_cache($net)
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set source [$input getNet]
            break
          }
        }
      }
    }
    if {$source eq ""} {
      set root ""
      break
    }
    set net $source
  }
  set scan_root_cache($start) $root
  return $root
}

proc scan_is_flop {inst} {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

proc scan_clock_of {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return ""
  }
  return [scan_clock_root $clock]
}

# A synchronizer's first stage must not drive a scan output, since a
# metastable value would leave the block there.
proc scan_is_sync_first_stage {inst} {
  return [string match {*sync.meta*} [$inst getName]]
}

# CHAIN ORDER
# Registers are taken in vertical strips, north in even strips and south in
# odd ones, so that an even number of strips starts and ends on the south
# edge, where the scan ports are.
proc scan_order {insts strip_count} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left [$core xMin]
  set width [expr {max(1, [$core dx])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {min($strip_count - 1, int(double($x - $left) * $strip_count / $width))}]
    set key [expr {$strip % 2 == 0 ? $y : -$y}]
    lappend keyed [list $strip $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set last [llength $ordered]
  while {[incr last -1] >= 0 && [scan_is_sync_first_stage [lindex $ordered $last]]} {}
  if {$last >= 0} {
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
  }
  return $ordered
}

# Detaches a scan output from the constant that synthesis tied it to, and
# removes the tie cells and buffers that drove nothing else.
proc scan_free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# CHAIN STITCHING
# chains: pairs of scan bit and clock port. Each chain runs from scan_in[bit]
# through every scan flop of that clock to scan_out[bit].
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      dict lappend members [scan_clock_of $inst] $inst
    }
  }
  foreach {bit clock} $chains {
    if {![dict exists $members $clock]} {
      error "scan: no scan flip-flop is clocked by $clock"
    }
    set flops [dict get $members $clock]
    set width [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron])}]
    set strips [expr {2 * max(1, int(round($width / 20.0)))}]
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst [scan_order $flops $strips] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [$block findBTerm "scan_out\[$bit\]"]
    scan_free_output $output
    $output connect $previous
    puts "scan: chain $bit on $clock, [llength $flops] flip-flops"
    dict unset members $clock
  }
  dict for {clock flops} $members {
    error "scan: [llength $flops] scan flip-flops on clock '$clock' belong to no chain"
  }
}
