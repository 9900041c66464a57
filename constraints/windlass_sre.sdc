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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# BUDGETS
if {$mode eq "shift"} {
  set reset_budget 4000
  set journal_budget 4000
  set model_budget 4000
  set freeze_budget 4000
  set ring_budget 4000
  set scan_budget 4000
} else {
  # The chip's shares of the period: 40% for the journal, the reset, the
  # scan ports and the other core ports, 50% for the model writes and 36%
  # for the freeze handshake and status.
  set reset_budget [expr {round(0.40 * $core_period)}]
  set journal_budget [expr {round(0.40 * $core_period)}]
  set model_budget [expr {round(0.50 * $core_period)}]
  set freeze_budget [expr {round(0.36 * $core_period)}]
  set ring_budget 8000
  set scan_budget [expr {round(0.40 * $core_period)}]
}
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
set_input_delay {*}$core_setup -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_hold -min 0 [get_ports rst_n]

# journal in
set_input_delay {*}$core_setup -max $journal_budget [get_ports {jin_valid jin_data[*] jin_hdr[*]}]
set_input_delay {*}$core_hold -min 0 [get_ports {jin_valid jin_data[*] jin_hdr[*]}]
set_output_delay {*}$core_setup -max $journal_budget [get_ports jin_ready]
set_output_delay {*}$core_hold -min 0 [get_ports jin_ready]

# model write ports
set model_write [get_ports {mw?_valid mw?_data[*] mw?_row[*] mw?_bank[*]}]
set_output_delay {*}$core_setup -max $model_budget $model_write
set_output_delay {*}$core_hold -min 0 $model_write
set_input_delay {*}$core_setup -max $model_budget [get_ports mw?_credit]
set_input_delay {*}$core_hold -min 0 [get_ports mw?_credit]

# freeze handshake and status
set_input_delay {*}$core_setup -max $freeze_budget [get_ports frz_ack]
set_input_delay {*}$core_hold -min 0 [get_ports frz_ack]
set_output_delay {*}$core_setup -max $freeze_budget [get_ports {frz_req frz_done frz_error}]
set_output_delay {*}$core_hold -min 0 [get_ports {frz_req frz_done frz_error}]

# scan chains
# Even chains run on clk and odd ones on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]
set_input_delay {*}$core_setup -max $scan_budget $core_scan_in
set_input_delay {*}$core_hold -min 0 $core_scan_in
set_output_delay {*}$core_setup -max $scan_budget $core_scan_out
set_output_delay {*}$core_hold -min 0 $core_scan_out

# PORTS ON RING_CLK
# reset and control ring
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_rst_n ring_capture ring_shift ring_update ring_si}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_capture ring_shift ring_update ring_si}]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# scan chains
set ring_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11]}]
set ring_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11]}]
set_input_delay {*}$ring -max $scan_budget $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max $scan_budget $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# CROSSINGS
# Settings cross from the ring's update register as a toggle through a two-flop
# synchroniser, and the core loads the held words only once the toggle has
# passed it. The bound keeps each bit within one core cycle. It names the
# update register, because a bound from the whole clock would take in
# ring_capture's port budget and the partitions' paths on clk.
set settings [get_cells u_settings.update_*]
set_max_delay $core_period -ignore_clock_latency -from $settings -to [get_clocks clk]
set_false_path -hold -from $settings -to [get_clocks clk]

# The status snapshot holds still from a few core cycles after ring_capture
# rises until the next capture, and the ring shift register loads it a ring
# cycle later. The bound keeps that load within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The core samples ring_capture through the capture synchronisers of every
# level. A partition's pin settles within its ring budget of 10 ns, so every
# level gives the path the whole core cycles that cover those 10 ns and one
# more: nine at 1250 ps (3.25 ns beyond the top's 8 ns for its wires and the
# partition's share), eleven at 1000 ps (3 ns).
set capture_cycles [expr {int(ceil(10000.0 / $core_period)) + 1}]
# ring_capture is asynchronous to clk, so hold into the synchroniser is not
# timed, in either mode, as at every crossing.
set_false_path -hold -from [get_ports ring_capture] -to [get_clocks clk]
if {$mode eq "func"} {
  set_multicycle_path $capture_cycles -setup -from [get_ports ring_capture] -to [get_clocks clk]
}
