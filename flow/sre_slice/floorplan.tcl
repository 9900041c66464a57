set flow_dir $::env(FLOW_DIR)
source $flow_dir/sre_slice/setup.tcl
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/read_design.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

# OUTLINE
# The core fills the die, so that macros can sit flush with its edges.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
# Four columns of two register files, one flush with the south edge and one
# with the north edge. Pins are on the left edge of an R0 macro, so MY turns
# them east. Data enters on the west: the table columns face each other
# across the decision logic near the input, and the staging columns face
# each other across the staging channel in the middle of the slice.
set macro_height 33.6
set north_y [expr {$core_height - $macro_height}]
set input_zone 10.044
set decision_channel 23.976
set staging_channel 11.016
set macro_width 8.36

# Each column is moved by less than half an M5 track, so that every pin
# edge has an M5 track 0.024 um outside it. The slice first routed with
# over a thousand spacing faults at the pin edges; this and the M5 guard
# below routed clean.
proc pin_edge_on_track {x orientation} {
  global macro_width
  set edge [expr {$orientation eq "MY" ? $x + $macro_width + 0.024 : $x - 0.024}]
  set track [expr {0.012 + 0.048 * round(($edge - 0.012) / 0.048)}]
  return [format %.3f [expr {$x + $track - $edge}]]
}
set table_a_x [pin_edge_on_track $input_zone MY]
set table_b_x [pin_edge_on_track [expr {$input_zone + $macro_width + $decision_channel}] R0]
set staging_a_x [pin_edge_on_track [expr {$table_b_x + $macro_width}] MY]
if {$staging_a_x < $table_b_x + $macro_width} {
  set staging_a_x [expr {$staging_a_x + 0.048}]
}
set staging_b_x [pin_edge_on_track [expr {$staging_a_x + $macro_width + $staging_channel}] R0]
puts "floorplan: register file columns at $table_a_x $table_b_x $staging_a_x $staging_b_x"

# Staging file k holds data bits 64k to 64k+63, so files 0 and 1 take the
# south row, next to the low half of the data pins on both edges.
set tables [sorted_names [get_cells -filter "ref_name == fakeregfile_128x64" u_shard.*]]
set staging [sorted_names [get_cells -filter "ref_name == fakeregfile_128x64" u_staging.*]]
foreach {south north x orientation} [list \
    [lindex $tables 0] [lindex $tables 1] $table_a_x MY \
    [lindex $tables 2] [lindex $tables 3] $table_b_x R0 \
    [lindex $staging 0] [lindex $staging 2] $staging_a_x MY \
    [lindex $staging 1] [lindex $staging 3] $staging_b_x R0] {
  place_macro -macro_name $south -location [list $x 0] -orientation $orientation -exact
  place_macro -macro_name $north -location [list $x $north_y] -orientation $orientation -exact
}

guard_macro_pins 0.3

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# POWER GRID
source $flow_dir/lib/partition_grid.tcl

# PINS
# Records arrive on the west edge and model writes leave on the east edge.
# The header and clock sit level with the middle band between the macro
# rows, and the data is split around them. The ring enters from the south
# and leaves to the north, as it runs up the column of slices.
pin_group left 1 7 {cr_*}
pin_group left 7 37 [bus dist_data 0 127]
pin_group left 37 48 {dist_valid dist_hdr[*] clk rst_n}
pin_group left 48 78 [bus dist_data 128 255]
pin_group left 78 83 {ctl_* st_*}
pin_group right 4 38 [bus mw_data 0 127]
pin_group right 38 47 {mw_valid mw_row[*] mw_bank[*] mw_credit}
pin_group right 47 81 [bus mw_data 128 255]
pin_group top 50 60 {ring_so}
pin_group bottom 30 80 {ring_* scan_en}
pin_group bottom 2 10 {scan_in[*]}
pin_group bottom [expr {$core_width - 10}] [expr {$core_width - 2}] {scan_out[*]}

# SCAN FLOPS
scan_swap

# The swapped flip-flops need their supply pins joined again.
global_connect

write_stage floorplan floorplan
