include = "signoff/sre_front.limits.toml"
design = "designs/sre_front.json"

[vars]
def = "build/sre_front/final/final.def"

[files]
synth = "build/sre_front/synth/synth.v"
def = "$def"
gds = "build/sre_front/final/sre_front.gds"

[[mode]]
name = "func"
sdc = ["constraints/sre_front.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_front.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Used by the slices, which the bench simulates around the front end.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[power]
macro_mw = { fakeregfile_64x64 = 3.0 }

# PORT BUDGETS
# Shares of the top's budgets, as derived in Partition budgets.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "jin_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "dist_*"
modes = ["func"]
output_ns = [0.0, 0.975]

[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.02, 0.975]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.02, 0.975]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.975]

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
name = "cr_*"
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
to = ["u_snapshot.u_capture_sync.meta*"]
reason = "the status snapshot samples ring_capture through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["u_snapshot.snapshot*"]
reason = "the snapshot is loaded within four core cycles of ring_capture rising and then holds until the next capture, while the ring shift register loads it at the next ring_clk edge, 20 ns after the edge that raised ring_capture"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["jin_hdr[50]", "jin_hdr[51]", "jin_hdr[52]", "jin_hdr[53]", "jin_hdr[54]", "jin_hdr[55]", "jin_hdr[56]", "jin_hdr[57]", "jin_hdr[58]", "jin_hdr[59]", "jin_hdr[60]", "jin_hdr[61]", "jin_hdr[62]", "jin_hdr[63]"]
reason = "header bits 63:50 are reserved and ignored by the specification"

# FAULTS
# The project's own checks on their bad inputs, planted in the built front end.
[[fault]]
name = "scan_se_low"
build = "sed -i -f tests/cases/scan_se_low.sed build/sre_front/place/placed.v"
command = "make check-scan-sre_front"
says = "SCAN FAIL chain 0"
needs = ["build/sre_front/place/placed.v"]

[[fault]]
name = "targets_all_slvt"
build = "sed -i -f tests/cases/targets_all_slvt.sed build/sre_front/place/placed.def"
command = "make check-targets"
says = "FAIL slvt sre_front"
needs = ["build/sre_slice/place/placed.def", "build/sre_front/place/placed.def", "build/windlass_sre/place/placed.def"]

# The flow's final netlist and extraction, because a whole run empties its own
# sign-off folder before this check runs.
[[fault]]
name = "port_clock_root"
build = "sed -i -f tests/cases/port_clock_root.sed build/sre_front/final/final.v"
command = "make check-port-clocks FLAT_INPUTS=flow PORT_LEVELS=sre_front"
says = "FAIL port clocks sre_front ss inputs"
needs = ["build/sre_front/final/final.v", "build/sre_front/final/final.spef"]

# The power intent is held by the testbench's internal checks, which sign-off's
# bench leaves out, so the mutant that breaks it survives there. This shows the
# checks catching it in every run.
[[fault]]
name = "power_output_gate"
patch = "tests/faults/power_output_gate.patch"
command = "make bench SIM_DIR=build/fault-bench BENCH_RUNS=test=merge"
says = "opened without its load condition"
