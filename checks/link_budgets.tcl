# SETTINGS
set level windlass_sre
if {[info exists ::env(LINK_LEVEL)]} {
  set level $::env(LINK_LEVEL)
}
set report_dir build/budgets
if {[info exists ::env(LINK_REPORT_DIR)]} {
  set report_dir $::env(LINK_REPORT_DIR)
}
set record runs/link_budgets_1ghz.rst
if {[info exists ::env(LINK_RECORD)]} {
  set record $::env(LINK_RECORD)
}
set platform $::env(PLATFORM_DIR)
set_thread_count 4
file mkdir $report_dir

# INPUTS
set needed [list constraints/$level.sdc build/$level/final/final.v build/$level/final/final.spef]
if {$level eq "windlass_sre"} {
  lappend needed build/windlass_sre/final/final.def
  foreach partition {sre_slice sre_front} {
    foreach view [list $partition.lef timing_ss.lib clock_arrival_ss.txt] {
      lappend needed build/$partition/abstract/$view
    }
  }
}
foreach file $needed {
  if {![file readable $file]} {
    puts "FAIL link budgets $level: $file is missing"
    exit 1
  }
}

# The ends are measured against the 800 MHz constraints that closed them.
# The share that an end uses does not depend on the period.
set core_period 1250

# PARTITION RUNS
# Each partition is timed alone in its own session before the top is read.
if {$level eq "windlass_sre"} {
  foreach partition {sre_slice sre_front} {
    file delete $report_dir/$partition.ends
    set status [catch {
      exec env LINK_LEVEL=$partition LINK_REPORT_DIR=$report_dir [info nameofexecutable] -no_init -exit \
        [info script] > $report_dir/$partition.log 2>@1
    } error]
    if {$status || ![file readable $report_dir/$partition.ends]} {
      puts "FAIL link budgets: the $partition run gave no figures, see $report_dir/$partition.log"
      exit 1
    }
  }
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz
                 SIMPLE_VT_SS_nldm_211120.lib.gz SEQ_VT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set clock_tree_built 1

# PARTITION ENDS
# An end's share is the cycle less its port delay and its slack, so it holds
# the setup uncertainty.
if {$level ne "windlass_sre"} {
  read_verilog build/$level/final/final.v
  link_design $level
  read_spef build/$level/final/final.spef
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]

  if {$level eq "sre_slice"} {
    set groups {
      dist_valid in dist_valid
      dist_data in {dist_data[*]}
      dist_hdr in {dist_hdr[*]}
      cr out {cr_*}
      ctl in {ctl_*}
      st out {st_*}
      mw out {mw_valid mw_data[*] mw_row[*] mw_bank[*]}
      mw_credit in mw_credit
      rst_n in rst_n
      scan_in in {scan_in[0]}
      scan_out out {scan_out[0]}
    }
  } else {
    set groups {
      dist_valid out {dist_valid[*]}
      dist_data out {dist_data[*]}
      dist_hdr out {dist_hdr[*]}
      cr in {cr_*}
      ctl in {ctl_*}
      st out {st_*}
      jin_valid in jin_valid
      jin_data in {jin_data[*] jin_hdr[*]}
      jin_ready out jin_ready
      rst_n in rst_n
      scan_in in {scan_in[0]}
      scan_out out {scan_out[0]}
    }
  }

  set period [get_property [get_clocks clk] period]
  set stream [open $report_dir/$level.ends w]
  foreach {group direction pattern} $groups {
    set worst {}
    foreach port [get_ports $pattern] {
      if {$direction eq "in"} {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
      }
      foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name $port] [get_full_name [$end pin]]]
        }
      }
    }
    if {$worst eq ""} {
      puts $stream "$group none"
      continue
    }
    lassign $worst slack port endpoint
    if {$direction eq "in"} {
      with_output_to_variable text [list report_checks -from [get_ports $port] -path_delay max -digits 3]
      set found [regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+input external delay} $text match delay]
    } else {
      with_output_to_variable text [list report_checks -to [get_ports $port] -path_delay max -digits 3]
      set found [regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text match delay]
    }
    if {!$found} {
      puts $stream "$group none"
      continue
    }
    set delay [expr {abs($delay)}]
    set share [expr {$period - $delay - $slack}]
    puts $stream [format "%s %s %.1f %.1f %.1f %s %s" $group $direction $share $delay $slack $port $endpoint]
    puts [format "%s %s: share %.1f ps (delay %.1f, slack %+.1f) at %s to %s" $level $group $share $delay $slack $port $endpoint]
  }
  close $stream
  exit 0
}

# TOP
foreach partition {sre_slice sre_front} {
  read_lef build/$partition/abstract/$partition.lef
  read_liberty build/$partition/abstract/timing_ss.lib
}
read_def build/windlass_sre/final/final.def
read_spef build/windlass_sre/final/final.spef
read_sdc constraints/windlass_sre.sdc
set_propagated_clock [all_clocks]
set top_period [get_property [get_clocks clk] period]

# MEAN CLOCK ARRIVALS
# A partition's registers sit at its clock pin's arrival plus its own mean
# insertion, which its abstract records. The top's mean counts its own
# registers alone, as its port budgets do.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp -line {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set partitions {u_front sre_front u_slice0 sre_slice u_slice1 sre_slice u_slice2 sre_slice u_slice3 sre_slice}
foreach {instance partition} $partitions {
  set stream [open build/$partition/abstract/clock_arrival_ss.txt]
  set insertion [lindex [read $stream] 1]
  close $stream
  set mean($instance) [expr {[clock_arrival [get_pins $instance/clk]] + $insertion}]
}
set times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {sre_slice sre_front} || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  lappend times [clock_arrival $pin]
}
set mean(top) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set stream [open $report_dir/windlass_sre.clocks w]
foreach name [lsort [array names mean]] {
  puts $stream [format "%s %.1f" $name $mean($name)]
}
close $stream

# LINKS
# Every path through a link pin is followed back to the partition pin,
# register or port that launches it. The top's share W is the path's time
# from there to the receiving pin, register or port, plus the offset between
# the two ends' mean clock arrivals.
proc level_of {pin} {
  if {[get_property $pin is_port]} {
    return top
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[info exists ::mean($instance)]} {
    return $instance
  }
  return top
}

proc latest_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  expr {[[sta::vertex_worst_arrival_path $vertex max] arrival] * 1e12}
}

proc location {pin} {
  if {[get_property $pin is_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

set rows {
  dist_valid {u_slice*/dist_valid}
  dist_data {u_slice*/dist_data[*]}
  dist_hdr {u_slice*/dist_hdr[*]}
  cr {u_front/cr_*}
  ctl_front {u_front/ctl_*}
  ctl_slice {u_slice*/ctl_*}
  ctl_slice0 {u_slice0/ctl_*}
  st_front {u_front/st_*}
  st_slice {u_slice*/st_*}
  st_slice0 {u_slice0/st_*}
  jin_valid {u_front/jin_valid}
  jin_data {u_front/jin_data[*] u_front/jin_hdr[*]}
  jin_ready {u_front/jin_ready}
  mw {u_slice*/mw_valid u_slice*/mw_data[*] u_slice*/mw_row[*] u_slice*/mw_bank[*]}
  mw_credit {u_slice*/mw_credit}
  rst_n {u_front/rst_n u_slice*/rst_n}
  scan_in {u_front/scan_in[0] u_slice*/scan_in[0]}
  scan_out {u_front/scan_out[0] u_slice*/scan_out[0]}
}

set stream [open $report_dir/windlass_sre.links w]
foreach {class patterns} $rows {
  foreach pin [get_pins $patterns] {
    set ends [find_timing_paths -through $pin -path_delay max]
    if {[llength $ends] == 0} {
      puts $stream "$class [get_full_name $pin] unconstrained"
      lappend unconstrained($class) [get_full_name $pin]
      continue
    }
    set end [lindex $ends 0]
    if {[get_name [$end target_clk]] ne "clk"} {
      continue
    }

    # The path's pins run from its end back to the clock source. The
    # launching pin is the last one before the clock network.
    set points [[$end path] pins]
    set source [lindex $points end]
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
      if {[sta::is_clock [lindex $points [expr {$index + 1}]]]} {
        set source [lindex $points $index]
        break
      }
    }
    set target [$end pin]
    if {[get_property $pin direction] eq "input" && [level_of $pin] ne "top"} {
      set target $pin
    }

    set from [level_of $source]
    set to [level_of $target]
    if {$target eq [$end pin]} {
      set arrival [expr {[$end data_arrival_time] * 1e12}]
    } else {
      set arrival [latest_arrival $target]
    }
    set launch [latest_arrival $source]
    set wire [expr {$arrival - $launch}]
    set share [expr {$wire + $mean($from) - $mean($to)}]

    # The top's own register takes the source or destination share.
    set own_share 0.0
    if {$from eq "top" && ![get_property $source is_port]} {
      set own_share [expr {$launch - $mean(top)}]
    } elseif {$to eq "top" && ![get_property $target is_port]} {
      set own_share [expr {$mean(top) + $top_period - [$end data_required_time] * 1e12}]
    }

    lassign [location $source] x0 y0
    lassign [location $target] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    puts $stream [format "%s %s %s %.1f %.1f %.1f %.1f %s %s" $class [get_full_name $source] [get_full_name $target] \
      $wire $share $own_share $length $from $to]
    set entry [list [expr {$share + $own_share}] $share $own_share $wire $length [get_full_name $source] [get_full_name $target]]
    if {![info exists worst($class)] || [lindex $entry 0] > [lindex $worst($class) 0]} {
      set worst($class) $entry
    }
    if {![info exists longest($class)] || $length > [lindex $longest($class) 4]} {
      set longest($class) $entry
    }
  }
}
close $stream

# PARTITION FIGURES
foreach partition {sre_slice sre_front} {
  set stream [open $report_dir/$partition.ends]
  foreach line [split [string trim [read $stream]] \n] {
    if {[lindex $line 1] eq "none"} {
      puts "FAIL link budgets: no constrained path from the $partition ports of [lindex $line 0]"
      exit 1
    }
    set measured($partition,[lindex $line 0]) [lrange $line 2 end]
  }
  close $stream
}

# ONE CYCLE AT 1 GHZ
# Each link joins its measured source end, the top's share and its measured
# destination end. Beyond a top port the chip's own budget at 1.0 ns stands
# in for the end. The worst of each is taken, even where they lie on
# different pins.
set grade_period 1000.0
set links {
  dist_valid {sre_front dist_valid} dist_valid {sre_slice dist_valid}
  dist_data {sre_front dist_data} dist_data {sre_slice dist_data}
  dist_hdr {sre_front dist_hdr} dist_hdr {sre_slice dist_hdr}
  cr_* {sre_slice cr} cr {sre_front cr}
  {ctl_* to the front end} register ctl_front {sre_front ctl}
  {ctl_* to the slices} register ctl_slice {sre_slice ctl}
  {ctl_* to slice 0} register ctl_slice0 {sre_slice ctl}
  {st_* from the front end} {sre_front st} st_front register
  {st_* from the slices} {sre_slice st} st_slice register
  {st_* from slice 0} {sre_slice st} st_slice0 register
  jin_valid {outside 400} jin_valid {sre_front jin_valid}
  {jin_data, jin_hdr} {outside 400} jin_data {sre_front jin_data}
  jin_ready {sre_front jin_ready} jin_ready {outside 400}
  {mwN_* writes} {sre_slice mw} mw {outside 500}
  mwN_credit {outside 500} mw_credit {sre_slice mw_credit}
  rst_n {outside 400} rst_n {sre_front rst_n sre_slice rst_n}
  {scan_in, chain 0} {outside 400} scan_in {sre_front scan_in sre_slice scan_in}
  {scan_out, chain 0} {sre_front scan_out sre_slice scan_out} scan_out {outside 400}
}

proc end_share {spec row} {
  if {$spec eq "register"} {
    return [lindex $::worst($row) 2]
  }
  if {[lindex $spec 0] eq "outside"} {
    return [lindex $spec 1]
  }
  set shares {}
  foreach {partition group} $spec {
    lappend shares [lindex $::measured($partition,$group) 0]
  }
  tcl::mathfunc::max {*}$shares
}

# RECORD
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq ""} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  join $lines \n
}

set partition_rows {}
foreach partition {sre_front sre_slice} {
  foreach name [lsort [array names measured $partition,*]] {
    lassign $measured($name) share delay slack port endpoint
    lappend partition_rows [list $partition [lindex [split $name ,] 1] [format %.1f $share] [format %.1f $delay] \
      [format %+.1f $slack] "$port to $endpoint"]
  }
}

set top_rows {}
foreach {row patterns} $rows {
  if {![info exists worst($row)]} {
    puts "FAIL link budgets: no constrained path through $patterns"
    exit 1
  }
  lassign $worst($row) total share own wire length source target
  lassign $longest($row) long_total long_share long_own long_wire long_length
  set open ""
  if {[info exists unconstrained($row)]} {
    set open [llength $unconstrained($row)]
  }
  lappend top_rows [list $row [format %.1f $share] [format %.1f $wire] [format %.1f $own] [format %.1f $length] \
    [format %.1f $long_length] [format %.1f $long_share] $open "$source to $target"]
}

set cycle_rows {}
foreach {name source row destination} $links {
  set source_share [end_share $source $row]
  set destination_share [end_share $destination $row]
  set top_share [lindex $worst($row) 1]
  set sum [expr {$source_share + $top_share + $destination_share}]
  lappend cycle_rows [list $name [format %.1f $source_share] [format %.1f $top_share] \
    [format %.1f $destination_share] [format %.1f $sum] [format %+.1f [expr {$grade_period - $sum}]]]
}

set unconstrained_pins {}
foreach row [array names unconstrained] {
  lappend unconstrained_pins {*}$unconstrained($row)
}

set stream [open $record w]
puts $stream "Link budgets measured for the 1 GHz grade
=========================================

This file is generated by checks/link_budgets.tcl (see Partition budgets,
Measuring the links) from the routed top and partitions in build/ at the
SS corner. Edit the script, not this file.

Partition ends
--------------

Each partition alone, with its final netlist and extraction and its own
constraints at 1,250 ps. The share is the cycle less the port delay and the
slack, so it holds the 30 ps setup uncertainty and does not change with the
period.

[table {Level Ports Share Delay Slack {Worst path}} $partition_rows]

Top links
---------

The top with the partitions' SS views and its own extraction. W is the
latest path from the launching pin, register or port to the receiving one,
plus the offset between the two ends' mean clock arrivals. Own is the share
of the top's own register at the other end of a ctl_* or st_* link. Lengths
are Manhattan distances between the two pins in um. Each row gives its worst
path and the longest path's length and W.

The mean clock arrivals are [format %.1f $mean(top)] ps at the top's own registers,
[format %.1f $mean(u_front)] ps in the front end and [format %.1f [tcl::mathfunc::min $mean(u_slice0) $mean(u_slice1) $mean(u_slice2) $mean(u_slice3)]] to [format %.1f [tcl::mathfunc::max $mean(u_slice0) $mean(u_slice1) $mean(u_slice2) $mean(u_slice3)]] ps in the slices.

[table {Link W Wire Own Length Longest {W there} Unconstrained {Worst path}} $top_rows]

One cycle at 1 GHz
------------------

S + W + D for each link against 1,000 ps. Beyond a top port the chip's
budget at 1.0 ns (jin 400, mw 500, other ports 400 ps) is the outside share.
The worst of each share is taken, even where they lie on different pins.

[table {Link S W D Sum Spare} $cycle_rows]"
if {[llength $unconstrained_pins] > 0} {
  puts $stream "
No path is timed through [llength $unconstrained_pins] pins: [join [lsort -dictionary $unconstrained_pins] {, }]."
}
close $stream
puts "link budgets: [llength $top_rows] top rows and [llength $partition_rows] partition ends written to $record"
