kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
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

# Outline fixed at RTL freeze: 25.65 x 140.4 um, sized by the 52% utilization.
[[goal]]
figure = "die_area_um2"
min = 3601.0
max = 3602.0
