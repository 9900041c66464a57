# SHIFT MODE HOLD
# The shift mode times ring_capture into the capture synchroniser at the
# same clock edge, with no multicycle. The function mode's hold multicycle
# counts ring_clk periods and leaves that check 160 ns apart, so the flow,
# which runs the function mode, holds the path at the shift mode's edge to
# repair hold for both.
if {[llength [get_ports -quiet ring_capture]]} {
  set_multicycle_path 8 -hold -end -from [get_ports ring_capture] -to [get_clocks clk]
}
