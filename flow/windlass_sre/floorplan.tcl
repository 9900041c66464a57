set flow_dir $::env(FLOW_DIR)
source $flow_dir/windlass_sre/setup.tcl
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/read_design.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITIONS
# The slices stand in one column on the east edge, u_slice0 at the south, so
# that every model port faces the east edge and the ring runs north through
# the column. The front end sits on the west edge level with the middle of
# the column, so that the distribution bus runs at most two slices north or
# south along the spine.
proc snap {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6)) * $pitch}]
}
set database [ord::get_db]
set slice_master [$database findMaster sre_slice]
set front_master [$database findMaster sre_front]
set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set slice_width [expr {[$slice_master getWidth] / $unit}]
set slice_height [expr {[$slice_master getHeight] / $unit}]
set front_height [expr {[$front_master getHeight] / $unit}]

# Each partition's origin sits on the top's rows and sites and on its M5 and
# M6 tracks, so that every partition pin lies on a track of the top: x on
# 0.432 um (sites 0.054, M5 0.048), y on 8.64 um (rows 0.27, M6 0.064). The
# slice column takes the next such x east of the spine's width.
set slice_x [expr {[snap [expr {$die_width - $edge_margin - $slice_width}] $x_grid] + $x_grid}]
set y $south_margin
foreach slice [sorted_names [get_cells -filter "ref_name == sre_slice" *]] {
  if {abs($y / $y_grid - round($y / $y_grid)) > 1e-6} {
    error "floorplan: $slice at y $y is off the $y_grid um grid"
  }
  place_macro -macro_name $slice -location [list $slice_x $y] -orientation R0 -exact
  set column_top [expr {$y + $slice_height}]
  set y [expr {$y + $slice_height + $slice_channel}]
}
set middle [expr {($south_margin + $column_top) / 2}]
set front_y [snap [expr {$middle - $front_height / 2}] $y_grid]
set front [get_full_name [get_cells -filter "ref_name == sre_front" *]]
place_macro -macro_name $front -location [list $edge_margin $front_y] -orientation R0 -exact
set front_width [expr {[$front_master getWidth] / $unit}]
if {$slice_x - $edge_margin - $front_width < $spine_width - 0.001} {
  error "floorplan: the spine is narrower than $spine_width um"
}

# KEEP-OUT
# The monitor's corner takes no cell and no wire up to M7; only the M8 and
# M9 straps of the grid cross it.
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] \
  $die_width $die_height]
if {$column_top > [lindex $keepout 1]} {
  error "floorplan: the slice column reaches into the keep-out"
}
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}

# Rows that run into the keep-out end at its west edge, so that no tap,
# endcap or rail lies inside it.
set block [ord::get_db_block]
set keepout_x [expr {round([lindex $keepout 0] * $unit)}]
set keepout_y [expr {round([lindex $keepout 1] * $unit)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set sites [expr {($keepout_x - $x) / [$site getWidth]}]
  set name [$row getName]
  set orientation [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation $direction $sites $spacing
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps run north over every partition and every row of the top and
# cross each partition's M6 supply pins, wherever the instance stands. M8
# and M9 carry the supply from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_strap_pitch -offset 2.0
# M8 and M9 are thin for their width. With straps of 1.6 um every 21.6 um
# the drop at the top was 4.4%, against its 2.5%, so they take the widest
# strap the grid allows (2 um) at half that pitch.
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The V6 cuts to the partitions' M6 straps need a wider pitch than pdngen
# takes, or the deck's V6 spacing fails.
define_pdn_grid -name partitions -macro -cells {sre_slice sre_front} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
keep_supply_pins M9

# PINS
# Journal and model-port pins face the partition pins they feed. The clock
# and reset enter beside the front end, the freeze handshake lies in the
# north strip west of the keep-out, and ring and scan leave on the south.
set front_bottom $front_y
set front_top [expr {$front_y + $front_height}]
set rest [pin_facing left {jin_*}]
if {[llength $rest] > 0} {
  pin_group left [expr {$front_bottom - 8}] [expr {$front_bottom - 1}] $rest
}
pin_group left [expr {$front_bottom - 14}] [expr {$front_bottom - 9}] {clk rst_n}
set rest [pin_facing right {mw*}]
if {[llength $rest] > 0} {
  error "floorplan: model ports without a slice pin: $rest"
}
pin_group top 20 [expr {$die_width - $keepout_size - 20}] {frz_*}
pin_group bottom 10 [expr {$slice_x - 10}] {ring_* scan_en}
pin_group bottom [expr {$slice_x}] [expr {$die_width - 10}] {scan_in[*] scan_out[*]}

# SCAN FLOPS
scan_swap

# The swapped flip-flops need their supply pins joined again.
global_connect

write_stage floorplan floorplan
