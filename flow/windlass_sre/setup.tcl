set design windlass_sre

# OUTLINE
# The die is set by the slice column under the keep-out and by the front end
# and spine west of it. Positions are lower-left corners in microns, all on
# the row and site grid.
set die_width 184.032
set die_height 420.12
set edge_margin 2.16                     ;# partitions to the die edge
set south_margin 8.64                    ;# ring and scan escape below u_slice0
set slice_channel 10.8                   ;# between slices, 40 rows
set x_grid 0.432                         ;# partition origins: sites and M5 tracks
set y_grid 8.64                          ;# partition origins: rows and M6 tracks
set spine_width 20.034
set keepout_size 40.0                    ;# process and thermal monitor
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set side_pin_layer M6                    ;# west and east edges
set end_pin_layer M5                     ;# north and south edges

# SCAN
# The partitions' chains pass straight through to scan_in and scan_out bits
# 9 to 0; the top's own registers form bits 10 and 11.
set scan_chains {10 clk 11 ring_clk}
set scan_max_fanout 24

# POWER GRID
set m7_strap_pitch 10.8                  ;# um

# PLACEMENT
set place_density 0.55

# PORTS
# The model write outputs come straight from the slices' pins, so the top
# gives every output a buffer of its own, as it does every input.
set buffer_outputs 1

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_cluster_size 24
set clock_max_skew 60                    ;# ps
set hold_margin 10                       ;# ps
set hold_buffer_percent 40               ;# of the cells, for hold repair

# GLOBAL ROUTE
set route_adjustments {M2-M7 0.25}
set route_slack_limit 0.015              ;# ns
set route_setup_margin 10                ;# ps, kept for extraction
# Routed estimates at the top break no slew, capacitance or fanout limit,
# but repair_design on them added 4,779 buffers along the long top nets,
# and the spine overflowed.
set route_repair_design 0

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# SPEED GRADE
# A grade's settings follow the level's own.
if {[info exists ::env(FLOW_GRADE)]} {
  source [file join $::env(FLOW_DIR) $design grade-$::env(FLOW_GRADE).tcl]
}
