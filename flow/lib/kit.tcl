set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# HARDENED PARTITIONS
# The top reads the abstracts that each partition wrote after placement.
set block_views {}
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}
foreach block $block_views {
  read_lef [file join $block abstract [file tail $block].lef]
}
