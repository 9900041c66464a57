# SETTINGS
set level $::env(CLASS_LEVEL)
set def_file $::env(CLASS_DEF)
set spef $::env(CLASS_SPEF)
set constraints $::env(CLASS_SDC)
set platform $::env(PLATFORM_DIR)
set views [expr {[info exists ::env(CLASS_VIEWS)] ? $::env(CLASS_VIEWS) : {}}]

# LIBRARIES AND LAYOUT
# Slow corner only. The cells' Liberty comes first, since it sets the units
# (ps) that the constraints are written in.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz
                 OA_VT_SS_nldm_211120.lib.gz SIMPLE_VT_SS_nldm_211120.lib.gz
                 SEQ_VT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $group]
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $views {
  read_lef [file join $block abstract [file tail $block].lef]
  read_liberty [file join $block abstract timing_ss.lib]
}
read_def $def_file

# CONSTRAINTS AND PARASITICS
# The constraints take their reference registers from the clock arrivals,
# so they are read again once the parasitics are in.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $spef
read_sdc $constraints
set_propagated_clock [all_clocks]

# CLASSES
# The worst path of a class, setup (max) or hold (min).
proc class_path {delay name args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts [format "%-34s no path" $name]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-34s %8.1f ps  %s -> %s%s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {$delay eq "min" ? " (hold)" : ""}]]
}

proc class_slack {name args} {
  class_path max $name {*}$args
}

# Register files: the enables of their port clock gates (release 2.1), and
# hold at their inputs.
proc register_file_classes {} {
  set enables [get_pins -quiet {*u_read_gate.u_icg/ENA *u_write_gate.u_icg/ENA}]
  if {[llength $enables]} {
    class_slack "port clock gate enables" -to $enables
  } else {
    puts [format "%-34s no gate" "port clock gate enables"]
  }
  class_path min "register-file inputs" -to [get_pins {*u_macro/*_in*}]
}

set core [get_clocks clk]
switch $level {
  sre_slice {
    class_slack "register-file reads" -through [get_pins {*u_macro/rdata_out*}] -to $core
    register_file_classes
    class_slack "decision to queue write pointer" -from [get_cells {u_shard.decision_*}] \
      -to [get_cells {u_queues.*write_pointer*}]
    class_slack "queue write pointer to free slots" -from [get_cells {u_queues.*write_pointer*}] \
      -to [get_cells {u_staging.free_slots*}]
    class_slack "into the decision" -to [get_cells {u_shard.stored_valid* u_shard.same_page* u_shard.newer_than_last*}]
    class_slack "model write port" -to [get_ports {mw_*}]
    class_slack "inputs" -from [all_inputs] -to $core
    class_slack "outputs" -from $core -to [all_outputs]
  }
  sre_front {
    class_slack "FIFO read" -through [get_pins {*u_macro/rdata_out*}] -to $core
    register_file_classes
    class_slack "FIFO pointers" -to [get_cells {u_fifo.*pointer* u_fifo.head_valid*}]
    class_slack "journal ports" -from [get_ports {jin_*}]
    class_slack "distributor" -to [get_cells {u_distributor.*}]
    class_slack "inputs" -from [all_inputs] -to $core
    class_slack "outputs" -from $core -to [all_outputs]
  }
  windlass_sre {
    class_slack "journal ports" -through [get_ports {jin_*}]
    class_slack "model write ports" -through [get_ports {mw*}]
    class_slack "freeze ports" -through [get_ports {frz_*}]
    class_slack "front end to slices" -from [get_cells u_front] -to [get_cells {u_slice*}]
    class_slack "slices to front end" -from [get_cells {u_slice*}] -to [get_cells u_front]
    class_slack "controller to partitions" -from [get_cells {u_controller.* u_settings.*}] \
      -to [get_cells {u_front u_slice*}]
    class_slack "partitions to controller" -from [get_cells {u_front u_slice*}] \
      -to [get_cells {u_controller.* u_settings.*}]
  }
}
class_slack "worst of all" -to $core
