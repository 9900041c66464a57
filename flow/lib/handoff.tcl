set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
set directory $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set database [file join $::env(RESULTS_DIR) final final.odb]
set parasitics [file join $::env(RESULTS_DIR) final final.spef]
set step $::env(HANDOFF_STEP)

# ABSTRACT
if {$step eq "lef"} {
  source $flow_dir/lib/kit.tcl
  read_db $database
  set lef [file join $directory $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # Signal pins get the notches that the partitions' abstracts have, so that
  # a router reaches them through the blockage.
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [expr {double([$tech getDbUnitsPerMicron])}]
  set spacings {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set spacing [expr {[$layer getSpacing [$die dx] [$die dx]] / $unit}]
      lappend spacings "[$layer getName]=$spacing"
    }
  }
  puts [exec python3 $flow_dir/lib/open_pins.py $lef {*}$spacings]

  # The abstract blocks every layer over the whole die, the monitor's
  # keep-out included. The keep-out is opened again, out past the die's
  # edge, on the device layers and on the layers that the layout keeps free
  # there (M1 to M7), so that only the M8 and M9 straps stay blocked.
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set hole {}
    foreach {value edge outward} [list [$box xMin] [$die xMin] -1 [$box yMin] [$die yMin] -1 \
                                       [$box xMax] [$die xMax] 1 [$box yMax] [$die yMax] 1] {
      lappend hole [expr {($value + ($value == $edge ? $outward * $unit : 0)) / $unit}]
    }
    lappend keepouts $hole
  }
  set obstructed_layers {}
  foreach obstruction [$block getObstructions] {
    lappend obstructed_layers [[[$obstruction getBBox] getTechLayer] getName]
  }

  proc cut_out {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$x1 <= $hx0 || $x0 >= $hx1 || $y1 <= $hy0 || $y0 >= $hy1} {
      return [list $rect]
    }
    set pieces {}
    if {$y0 < $hy0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$y1 > $hy1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set low [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$x0 < $hx0} { lappend pieces [list $x0 $low $hx0 $high] }
    if {$x1 > $hx1} { lappend pieces [list $hx1 $low $x1 $high] }
    return $pieces
  }

  set file [open $lef]
  set text [read $file]
  close $file
  set lines {}
  set layer ""
  set inside 0
  set opened 0
  foreach line [split $text \n] {
    if {[regexp {^  OBS$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^  END$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$inside && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
              && ([[$tech findLayer $layer] getType] ne "ROUTING" || $layer in $obstructed_layers)} {
      set rects [list [list $x0 $y0 $x1 $y1]]
      foreach hole $keepouts {
        set rects [concat {*}[lmap rect $rects {cut_out $rect $hole}]]
      }
      if {[llength $rects] != 1} {
        incr opened
      }
      foreach rect $rects {
        lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
      continue
    }
    lappend lines $line
  }
  if {[llength $keepouts] && !$opened} {
    error "handoff: no obstruction of the abstract lies in the keep-out"
  }
  set file [open $lef w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "handoff: keep-out opened in $opened obstructions of $lef"
  exit
}

# LIBRARIES AND PARASITICS
# A timing view takes one corner, the constraints of each mode the flow's two.
if {$step eq "timing"} {
  set corner $::env(CORNER)
  set timing_corners [list $corner [string toupper $corner]]
}
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/corners.tcl
set partition_views $::env(HANDOFF_VIEWS)
dict for {block view} $partition_views {
  foreach corner [dict keys $timing_corners] {
    read_liberty -corner $corner [file join $view abstract timing_$corner.lib]
  }
}
read_db $database
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1

# CONSTRAINTS OF EACH MODE
# Written out resolved from the extracted layout, so that each budget names
# the register that it counts from and needs no helper.
if {$step eq "sdc"} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 [file join $directory ${design}_$::env(SIGNOFF_MODE).sdc]
  exit
}

# TIMING VIEW
# Constraints without set_driving_cell: the model would otherwise carry the
# port driver's delay into every arc.
set source [open $::env(SDC_FILE)]
set view_sdc [file join $work ${design}_view.sdc]
set sink [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $source
close $sink
read_sdc $view_sdc
set_propagated_clock [all_clocks]

set file [open [file join $directory clock_arrival_$corner.txt] w]
foreach clock {clk ring_clk} {
  puts $file "$clock [format %.1f [mean_clock_arrival $clock]]"
}

# Each partition's registers seen from the clock port: the arrival at its
# clock pin plus the mean that it wrote beside its views.
source $flow_dir/lib/trees.tcl
foreach inst [get_cells -filter "is_macro == 1" *] {
  set block [get_property $inst ref_name]
  if {![dict exists $partition_views $block]} {
    continue
  }
  set source [open [file join [dict get $partition_views $block] abstract clock_arrival_$corner.txt]]
  set mean [lindex [read $source] 1]
  close $source
  set arrival [expr {[pin_latency [get_pins [get_full_name $inst]/clk] $corner] + $mean}]
  puts $file "[get_full_name $inst] clk [format %.1f $arrival]"
}
close $file

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $directory ${design}_$corner.lib]
