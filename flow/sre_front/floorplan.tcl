set flow_dir $::env(FLOW_DIR)
source $flow_dir/sre_front/setup.tcl
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/read_design.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
# One column flush with the west edge, from the south edge up: the data
# files in bit order, then the header file beside the header pins. MY turns
# the pins east, toward the input register and the distributor. A pitch of
# 28.08 um is a whole number of rows and of M4 tracks, and leaves no row
# above the column.
set y 0.0
foreach cell [sorted_names [get_cells -filter "ref_name == fakeregfile_64x64" *]] {
  place_macro -macro_name $cell -location [list 0 $y] -orientation MY -exact
  set y [expr {$y + 28.08}]
}

guard_macro_pins 0.3

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# POWER GRID
source $flow_dir/lib/partition_grid.tcl

# PINS
# The journal enters on the west edge, over the macro column, and records
# leave for the slices on the east edge. Control and status face the
# controller in the north strip, and the ring leaves on the south edge.
set middle [expr {$core_height / 2}]
pin_group left 2 [expr {$middle - 6}] [bus jin_data 0 127]
pin_group left [expr {$middle - 6}] [expr {$middle + 6}] {jin_valid jin_ready clk rst_n}
pin_group left [expr {$middle + 6}] [expr {$core_height - 20}] [bus jin_data 128 255]
pin_group left [expr {$core_height - 20}] [expr {$core_height - 1}] {jin_hdr[*]}
pin_group right 2 [expr {$middle - 8}] [bus dist_data 0 127]
pin_group right [expr {$middle - 8}] [expr {$middle + 8}] {dist_valid[*] dist_hdr[*] cr_*}
pin_group right [expr {$middle + 8}] [expr {$core_height - 2}] [bus dist_data 128 255]
pin_group top 9 [expr {$core_width - 1}] {ctl_* st_* ring_si}
pin_group bottom 9 [expr {$core_width - 1}] {ring_* scan_*}

# SCAN FLOPS
scan_swap

# The swapped flip-flops need their supply pins joined again.
global_connect

write_stage floorplan floorplan
