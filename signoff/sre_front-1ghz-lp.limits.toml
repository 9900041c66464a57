kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Register files at 1 GHz: 3 mW at 800 MHz scaled by the access rate, added
# to their own Liberty power.
[power]
macro_mw = { fakeregfile_64x64 = 3.75 }

# Release 1.1's outline: 25.65 x 140.4 um.
[[goal]]
figure = "die_area_um2"
min = 3601.0
max = 3602.0

# Release 2.1: the FIFO register files' clocks gated by their enables.
# Release 2.0's front end draws 49.2 mW at the workload; the measured enable
# duty cycles give about 36 mW with the gates.
[[goal]]
figure = "power_mw"
max = 40.0
