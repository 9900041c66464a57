source /opt/signoff/sdc.tcl

# CORE PERIOD
# A speed grade's constraints file, read ahead of this one, sets the core
# period in ps; without it the period is 1250 ps. The clock, every port budget
# of function mode and every exception that counts core cycles follow from it
# (see Partition budgets).
if {![info exists core_period]} {
  set core_period 1250
}

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name ring_clk -period 20000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# SCAN ENABLE
# Scan enable is a static strap, held low in function mode and high while the
# chains shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# BUDGETS
# Shares of the top's budgets, as derived in Partition budgets.
if {$mode eq "shift"} {
  set link_in 5000
  set link_out 6000
  set reset_in 5000
  set model_in 5000
  set model_out 6000
  set ring_in 5000
  set ring_out 6000
  set scan_in 5000
  set scan_out 6000
} else {
  # Each end of a link keeps a fixed share and the top's wire the rest of
  # the cycle. A port that passes through the top takes the top's budget, a
  # share of the period, and the top's wire.
  set link_share 275
  set link_in [expr {$core_period - $link_share}]
  set link_out [expr {$core_period - $link_share}]
  set reset_in [expr {round(0.40 * $core_period) + 250}]
  set model_in [expr {round(0.50 * $core_period) + 100}]
  set model_out $model_in
  set ring_in 10000
  set ring_out 12000
  set scan_in $reset_in
  set scan_out $reset_in
}

# The top sees the slice's model writes about 41 ps sooner than the slice's
# own check does, so the slice holds them and its repair buffers them inside
# its own area, clear of the narrow strip at the top's east edge.
set model_hold 55

# Each link's source holds its outputs 20 ps past its mean clock arrival,
# so that the destination counts on 20 ps of hold at its inputs (see Hold
# budget of the links).
set link_hold 20

# The layout flow times both corners in one session. There, setup counts
# from the register nearest the slow corner's mean arrival and hold from the
# one nearest the fast corner's, as sign-off does one corner at a time.
set core_setup [at_mean_arrival clk]
set core_hold $core_setup
if {[info commands at_corner_mean] ne ""} {
  set core_setup [at_corner_mean clk ss]
  set core_hold [at_corner_mean clk ff]
}
set ring [at_mean_arrival ring_clk]

# PORTS ON CLK
# reset
set_input_delay {*}$core_setup -max $reset_in [get_ports rst_n]
set_input_delay {*}$core_hold -min 0 [get_ports rst_n]

# distribution bus and credit return
set_input_delay {*}$core_setup -max $link_in [get_ports {dist_valid dist_data[*] dist_hdr[*]}]
set_input_delay {*}$core_hold -min $link_hold [get_ports {dist_valid dist_data[*] dist_hdr[*]}]
set_output_delay {*}$core_setup -max $link_out [get_ports {cr_drop_valid cr_drop_bank[*] cr_write_valid cr_write_bank[*]}]
set_output_delay {*}$core_hold -min -$link_hold [get_ports {cr_drop_valid cr_drop_bank[*] cr_write_valid cr_write_bank[*]}]

# control and status
set_input_delay {*}$core_setup -max $link_in [get_ports {ctl_clear ctl_abort ctl_target_version[*]}]
set_input_delay {*}$core_hold -min $link_hold [get_ports {ctl_clear ctl_abort ctl_target_version[*]}]
set_output_delay {*}$core_setup -max $link_out [get_ports st_credits_home]
set_output_delay {*}$core_hold -min -$link_hold [get_ports st_credits_home]

# model write port
set_output_delay {*}$core_setup -max $model_out [get_ports {mw_valid mw_data[*] mw_row[*] mw_bank[*]}]
set_output_delay {*}$core_hold -min -$model_hold [get_ports {mw_valid mw_data[*] mw_row[*] mw_bank[*]}]
set_input_delay {*}$core_setup -max $model_in [get_ports mw_credit]
set_input_delay {*}$core_hold -min 0 [get_ports mw_credit]

# scan chain 0
set_input_delay {*}$core_setup -max $scan_in [get_ports {scan_in[0]}]
set_input_delay {*}$core_hold -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_setup -max $scan_out [get_ports {scan_out[0]}]
set_output_delay {*}$core_hold -min 0 [get_ports {scan_out[0]}]

# PORTS ON RING_CLK
# reset and control ring
set_input_delay {*}$ring -max $ring_in [get_ports {ring_rst_n ring_capture ring_shift ring_si}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_capture ring_shift ring_si}]
set_output_delay {*}$ring -max $ring_out [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# scan chain 1
set_input_delay {*}$ring -max $scan_in [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max $scan_out [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# CROSSINGS
# The status snapshot holds still from a few core cycles after ring_capture
# rises until the next capture, and the ring shift register loads it a ring
# cycle later. The bound keeps that load within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The core samples ring_capture through its capture synchroniser. The pin
# settles within the ring budget of 10 ns, so the path gets the whole core
# cycles that cover those 10 ns and one more for the path inside: nine at
# 1250 ps, eleven at 1000 ps.
set capture_cycles [expr {int(ceil(10000.0 / $core_period)) + 1}]
# ring_capture is asynchronous to clk, so hold into the synchroniser is not
# timed, in either mode, as at every crossing.
set_false_path -hold -from [get_ports ring_capture] -to [get_clocks clk]
if {$mode eq "func"} {
  set_multicycle_path $capture_cycles -setup -from [get_ports ring_capture] -to [get_clocks clk]
}
