# Full names of the cells, sorted as a person counts (u_slice2 before
# u_slice10).
proc sorted_names {cells} {
  set names {}
  foreach cell $cells {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}

# Bits of a bus from one index to another, as port names.
proc bus {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spreads the ports that match the patterns evenly over one stretch of an
# edge (microns from the south or west end), in bit order, on tracks of the
# edge's pin layer that no supply strap covers. West and east pins take the
# horizontal layer, north and south pins the vertical one. Ports that an
# earlier group placed are passed over.
proc pin_group {edge from to patterns} {
  global side_pin_layer end_pin_layer
  set names {}
  foreach pattern $patterns {
    set bits {}
    set matched 0
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      incr matched
      if {[llength [[[ord::get_db_block] findBTerm $name] getBPins]] == 0} {
        lappend bits $name
      }
    }
    if {$matched == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }

  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set along_y [expr {$edge in {left right}}]
  set layer_name [expr {$along_y ? $side_pin_layer : $end_pin_layer}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$along_y ? [$grid getGridY] : [$grid getGridX]}]
  set edge_at [dict get [list left [$die xMin] right [$die xMax] bottom [$die yMin] top [$die yMax]] $edge]

  # Stretches taken by supply straps that reach this edge
  set clearance [expr {[$layer getPitch] + [$layer getWidth]}]
  set taken {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$along_y && [$box xMin] <= $edge_at && [$box xMax] >= $edge_at} {
          lappend taken [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]
        } elseif {!$along_y && [$box yMin] <= $edge_at && [$box yMax] >= $edge_at} {
          lappend taken [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < $from * $unit || $track > $to * $unit} {
      continue
    }
    set clear 1
    foreach {low high} $taken {
      if {$track >= $low && $track <= $high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  if {[llength $free] < [llength $names]} {
    error "pins: [llength $names] ports need more than the [llength $free] free tracks on $edge $from-$to"
  }

  set step [expr {double([llength $free]) / [llength $names]}]
  set index 0
  foreach name $names {
    set track [expr {[lindex $free [expr {int(($index + 0.5) * $step)}]] / double($unit)}]
    set location [expr {$along_y ? [list [expr {$edge_at / double($unit)}] $track] \
                                 : [list $track [expr {$edge_at / double($unit)}]]}]
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# Puts each port whose net runs straight to a pin of a hardened partition
# level with that pin, so that the top's wire is a short straight run, and
# returns the ports that have no such partner.
proc pin_facing {edge patterns} {
  global side_pin_layer end_pin_layer
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set along_y [expr {$edge in {left right}}]
  set layer [expr {$along_y ? $side_pin_layer : $end_pin_layer}]
  set edge_at [dict get [list left [$die xMin] right [$die xMax] bottom [$die yMin] top [$die yMax]] $edge]
  set rest {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set partner ""
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set partner $iterm
        }
      }
      if {$partner eq ""} {
        lappend rest $name
        continue
      }
      set box [$partner getBBox]
      set along [expr {$along_y ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
      set location [expr {$along_y ? [list [expr {$edge_at / $unit}] [expr {$along / $unit}]] \
                                   : [list [expr {$along / $unit}] [expr {$edge_at / $unit}]]}]
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
  }
  return $rest
}

# Keeps the supply pins on one layer only. Rails and straps that end on the
# die edge would otherwise become pin shapes of their own layer as well.
proc keep_supply_pins {layer} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set kept {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
  }
}


# Keeps M5 clear for a strip on both sides of each register file's pin
# edge, so that the router reaches the pins along M4 and climbs to M5 away
# from the ends of the file's own M4 supply bars.
proc guard_macro_pins {reach} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  set reach [expr {round($reach * $unit)}]
  foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    odb::dbObstruction_create $block $layer [expr {$edge - $reach}] [$box yMin] \
      [expr {$edge + $reach}] [$box yMax]
  }
}
