include = ["signoff/sre_slice.limits.toml"]
name = "sre_slice-metal"
design = "designs/sre_slice-metal.json"

[vars]
def = "build/sre_slice-metal/final/final.def"

# LAYOUT
# The metal-only stage's database on release 1.0's slice, and the netlist
# synthesized from release 1.1's RTL.
[files]
synth = "build/sre_slice-metal/synth/synth.v"
def = "$def"
gds = "build/sre_slice-metal/final/sre_slice.gds"

# FROZEN LAYOUT
# Release 1.0's final slice DEF is the start, and its base layers are taped
# out: no cell may be added, removed, moved or resized, fillers and tap cells
# included. Only wires, vias and the spares' connections change.
[frozen]
start = "build/sre_slice-eco/final/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is a metal-only change of release 1.0's slice"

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
# Release 1.1's rule broken two ways, each caught by the credit run.
[[fault]]
name = "metal_clear_wins"
build = "patch -p1 --fuzz=0 -d build/metal/src < tests/cases/metal_clear_wins.patch"
fails = "bench:run/test=credit_hold"

[[fault]]
name = "metal_clear_at_restore"
build = "patch -p1 --fuzz=0 -d build/metal/src < tests/cases/metal_clear_at_restore.patch"
fails = "bench:run/test=credit_hold"

# The base-layer fingerprint check on a release 1.0 slice DEF with one filler
# moved by a site.
[[fault]]
name = "fingerprint_filler_moved"
build = "sed -i '0,/+ PLACED ( 540 0 ) N ;/s//+ PLACED ( 594 0 ) N ;/' build/sre_slice-eco/final/final.def"
command = "make check-fingerprint-sre_slice"
says = "FAIL fingerprint sre_slice"
needs = ["build/sre_slice-eco/final/final.def"]

# METAL-ONLY GOALS
# No cell added, removed, moved or resized. The stage touches six nets: the
# bit's feedback, the load pulse, the two new nets of the spare chain and the
# two tie nets that the spares leave.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6
