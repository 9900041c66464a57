include = ["signoff/sre_slice-1ghz-lp.limits.toml"]
name = "sre_slice-1ghz-lp"
design = "designs/sre_slice-1ghz-lp.json"

[vars]
def = "build/1ghz-lp/sre_slice/final/final.def"

[files]
synth = "build/1ghz-lp/sre_slice/synth/synth.v"
def = "$def"
gds = "build/1ghz-lp/sre_slice/final/sre_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade-1ghz.sdc", "constraints/sre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade-1ghz.sdc", "constraints/sre_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Used by the front end, which the bench simulates around this slice.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The register files' power is the grade's locked figure.
[power]

# PORT BUDGETS
# Shares of the top's budgets at the grade's 1.0 ns, as derived in Partition
# budgets and written in the constraints, which compute them from the period.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "dist_*"
modes = ["func"]
input_ns = [0.02, 0.725]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.02, 0.725]

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 0.725]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.725]

[[timing.port]]
name = "mw_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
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
# The project's own checks on their bad inputs, planted in the grade's slice.
[[fault]]
name = "scan_se_low"
build = "sed -i -f tests/cases/scan_se_low.sed build/1ghz-lp/sre_slice/final/final.v"
command = "make check-scan-sre_slice-1ghz-lp"
says = "SCAN FAIL chain 0"
needs = ["build/1ghz-lp/sre_slice/final/final.v"]

[[fault]]
name = "targets_all_slvt"
build = "sed -i -f tests/cases/targets_all_slvt.sed build/1ghz-lp/sre_slice/place/placed.def"
command = "make check-targets-1ghz-lp"
says = "FAIL slvt sre_slice"
needs = ["build/1ghz-lp/sre_slice/place/placed.def", "build/1ghz-lp/sre_front/place/placed.def", "build/1ghz-lp/windlass_sre/place/placed.def"]

# The grade's period cut to 0.8 ns in the copy's period file. On the first
# layout of the grade all three sets then fail (stored -95.5 ps against
# +104.5 ps at 1.0 ns).
[[fault]]
name = "compare_slack_period"
build = "sed -i 's/^set core_period 1000$/set core_period 800/' constraints/grade-1ghz.sdc"
command = "make check-compare-slack-1ghz-lp"
says = "FAIL compare slack sre_slice"
needs = ["build/1ghz-lp/sre_slice/final/final.v", "build/1ghz-lp/sre_slice/final/final.spef"]

# Release 2.1's power intent, held by the internal checks of its own bench
# target on a planted copy of its RTL: a port clock gate forced open, and the
# table read fault that release 2.0's configurations left out.
[[fault]]
name = "lp_table_write_gate_open"
build = "patch -p1 --fuzz=0 --batch -d build/1ghz-lp/src < tests/cases/lp_table_write_gate_open.patch"
command = "make bench-1ghz-lp BENCH_RUNS=test=merge"
says = "u_write_gate opened without its load condition"

[[fault]]
name = "lp_table_read"
build = "patch -p1 --fuzz=0 --batch -d build/1ghz-lp/src < tests/cases/lp_table_read.patch"
command = "make bench-1ghz-lp BENCH_RUNS=test=merge"
says = "u_read_port port enabled at an edge at which its clock gate stayed closed"

# Sign-off's two surviving control mutants of release 2.1's slice are the
# table's quarter select stuck at 1 in the read enable: no port shows it, and
# the internal checks catch it.
[[fault]]
name = "lp_table_read_any_part"
build = "patch -p1 --fuzz=0 --batch -d build/1ghz-lp/src < tests/cases/lp_table_read_any_part.patch"
command = "make bench-1ghz-lp BENCH_RUNS=test=merge"
says = "u_read read enable 1 without its read condition"
