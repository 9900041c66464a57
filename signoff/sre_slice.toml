include = "signoff/sre_slice.limits.toml"
design = "designs/sre_slice.json"

[vars]
def = "build/sre_slice/final/final.def"

[files]
synth = "build/sre_slice/synth/synth.v"
def = "$def"
gds = "build/sre_slice/final/sre_slice.gds"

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
# The project's own checks on their bad inputs, planted in the built slice.
[[fault]]
name = "scan_se_low"
build = "sed -i -f tests/cases/scan_se_low.sed build/sre_slice/place/placed.v"
command = "make check-scan-sre_slice"
says = "SCAN FAIL chain 0"
needs = ["build/sre_slice/place/placed.v"]

[[fault]]
name = "targets_all_slvt"
build = "sed -i -f tests/cases/targets_all_slvt.sed build/sre_slice/place/placed.def"
command = "make check-targets"
says = "FAIL slvt sre_slice"
needs = ["build/sre_slice/place/placed.def", "build/sre_front/place/placed.def", "build/windlass_sre/place/placed.def"]

# The power intent is held by the testbench's internal checks, which sign-off's
# bench leaves out, so the mutant that breaks it survives there. This shows the
# checks catching it in every run.
[[fault]]
name = "power_table_read"
patch = "tests/faults/power_table_read.patch"
command = "make bench SIM_DIR=build/fault-bench BENCH_RUNS=test=merge"
says = "read enable 1 without its read condition"
