set library_dir $platform/lib/NLDM

# CORNERS
# SS at 0.63 V and 100 C for setup, FF at 0.77 V and 25 C for hold. The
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
