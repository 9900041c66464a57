set library_dir $platform/lib/NLDM

# CORNERS
# SS at 0.63 V and 100 C for setup, FF at 0.77 V and 0 C for hold. The
# register files have a typical view only, which serves both corners.
if {![info exists timing_corners]} {
  set timing_corners {ss SS ff FF}
}
define_corners {*}[dict keys $timing_corners]
foreach {corner tag} $timing_corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_VT_TAG_nldm_211120.lib.gz INVBUF_VT_TAG_nldm_220122.lib.gz
                   OA_VT_TAG_nldm_211120.lib.gz SIMPLE_VT_TAG_nldm_211120.lib.gz
                   SEQ_VT_TAG_nldm_220123.lib} {
      set name [string map [list VT $vt TAG $tag] $group]
      read_liberty -corner $corner $library_dir/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
  foreach block $block_views {
    read_liberty -corner $corner [file join $block abstract timing_$corner.lib]
  }
}

# CELLS KEPT OUT
# The kit's smallest cells crowd the pins, DFFHQx4 and the negative-edge
# flops have no scan twin in the flow, and clock gates come from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*}

# PORT CLOCK REFERENCES
# Sign-off times one corner at a time, and counts port delays from the
# register nearest that corner's mean clock arrival. With both corners in
# one session a single register serves neither, so the constraints take the
# slow corner's register for setup and the fast corner's for hold. The
# arrivals need the parasitics, so the constraints are read again once
# those are estimated or extracted.
proc at_corner_mean {clock corner} {
  set arrivals [::clock_arrival::sinks $clock]
  if {![dict exists $arrivals $corner]} {
    return [at_mean_arrival $clock]
  }
  set pins [dict get $arrivals $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
