set design sre_front

# OUTLINE
# The five register files stand in one column of 520 rows, which sets the
# height. The width follows from the area at the target utilization.
set core_width 25.65
set core_height 140.4
set utilization_target 52.0
set utilization_tolerance 3.0

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set side_pin_layer M6                    ;# west and east edges
set end_pin_layer M5                     ;# north and south edges

# SCAN
# scan_in and scan_out bit, and the clock port of the chain's registers
set scan_chains {0 clk 1 ring_clk}
set scan_max_fanout 24

# POWER GRID
set strap_pitch 5.4                      ;# um, M5 and M6 supply straps
set file_straps 7                        ;# M5 straps over each register file
set file_strap_pitch 0.81                ;# um

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_cluster_size 24
set clock_max_skew 60                    ;# ps
set hold_margin 10                       ;# ps
set hold_buffer_percent 40               ;# of the cells, for hold repair

# The input register's gate sits at the root of the tree, ahead of its
# registers by the depth of its own subtree.
set split_clock_gates {u_ingress.u_input_gate.u_icg ICGx2_ASAP7_75t_SL}

# GLOBAL ROUTE
set route_adjustments {M2-M6 0.25}
set route_slack_limit 0.015              ;# ns
set route_setup_margin 10                ;# ps, kept for extraction
set route_repair_design 1

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# SPEED GRADE
# A grade's settings follow the level's own.
if {[info exists ::env(FLOW_GRADE)]} {
  source [file join $::env(FLOW_DIR) $design grade-$::env(FLOW_GRADE).tcl]
}
