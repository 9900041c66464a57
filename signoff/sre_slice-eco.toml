include = ["signoff/sre_slice.limits.toml", "signoff/sre_slice-eco.frozen.toml"]
name = "sre_slice-eco"
design = "designs/sre_slice-eco.json"

[vars]
def = "build/sre_slice-eco/final/final.def"

# LAYOUT
# The ECO stage's database on the closed slice, and the netlist synthesized
# from the patched RTL, which the change was traced from.
[files]
synth = "build/sre_slice-eco/synth/synth.v"
def = "$def"
gds = "build/sre_slice-eco/final/sre_slice.gds"

# FROZEN LAYOUT
# The closed slice's final DEF is the start. Its removed cells, which the ECO
# stage writes to the included file, are the only placement changes.
[frozen]
start = "build/sre_slice/final/final.def"
keep = ["pins", "outline", "clock_tree", "placement"]
reason = "the gates of the old compare logic drive nothing once the new compare cones are in, so the ECO stage removes them"

[[mode]]
name = "func"
sdc = ["constraints/sre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Used by the front end, which the bench simulates around this slice.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# PORT BUDGETS
# Shares of the top's budgets, as derived in Partition budgets.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "dist_*"
modes = ["func"]
input_ns = [0.02, 0.975]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.02, 0.975]

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 0.975]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.975]

[[timing.port]]
name = "mw_*"
modes = ["func"]
input_ns = [0.0, 0.725]
output_ns = [0.0, 0.725]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dist_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ring_capture"]
to = ["u_status.u_snapshot.u_capture_sync.meta*"]
reason = "the status snapshot samples ring_capture through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["u_status.u_snapshot.snapshot*"]
reason = "the snapshot is loaded within four core cycles of ring_capture rising and then holds until the next capture, while the ring shift register loads it at the next ring_clk edge, 20 ns after the edge that raised ring_capture"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# FAULTS
# The closed design's filter instance kept with the serial body. It differs
# only for a record 32,768 from the target, which the wrap case (part of
# test=journal on the ECO testbench) sends to pages with no valid version.
[[fault]]
name = "eco_filter_operands_unswapped"
build = "patch -p1 --fuzz=0 -d build/eco/src < tests/cases/eco_old_filter.patch"
fails = "bench:run/test=journal"

# ECO GOALS
# Bounds on the frozen check's figures, a little above the ECO stage's run
# (164 cells added, 68 removed, none moved or resized, 440 nets rerouted).
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 85

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 550
