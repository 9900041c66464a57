set design sre_slice

# OUTLINE
# 2482 sites by 312 rows. A height of a multiple of 8 rows puts the north
# macros on the M4 track grid.
set core_width 134.028
set core_height 84.24
set utilization_target 54.0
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

# SPARES
# A pool of gates beside the version compares, for a later change of the
# compare logic without new placement space.
set spare_anchor {u_shard.decision_*}
set spare_cells {
  FAx1_ASAP7_75t_R     16
  XNOR2x1_ASAP7_75t_R  8
  NAND2x1_ASAP7_75t_R  12
  NOR2x1_ASAP7_75t_R   12
  AOI21x1_ASAP7_75t_R  8
  OAI21x1_ASAP7_75t_R  8
  INVx1_ASAP7_75t_R    8
}

# POWER GRID
set strap_pitch 5.4                      ;# um, M5 and M6 supply straps
set file_straps 7                        ;# M5 straps over each register file
set file_strap_pitch 0.81                ;# um

# PLACEMENT
set place_density 0.62

# NEWEST-WINS LOOP
# Paths from the applied-last register back through the forward select and
# the table write enable, which must keep 100 ps for the later compare.
set loop_start {u_shard.applied_last*}
set loop_margin_ns 0.100

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_cluster_size 24
set clock_max_skew 60                    ;# ps
# The flow's hold at the fast corner reads within about 1 ps of sign-off's,
# whose worst is at the typical corner, 1 to 2 ps lower. Flat timing reads
# hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin 8                        ;# ps
set hold_buffer_percent 40               ;# of the cells, for hold repair

# The input register's gate takes its enable straight from dist_valid.
set split_clock_gates {u_input_gate.u_icg ICGx2_ASAP7_75t_SL}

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
