include = ["signoff/sre_front-1ghz-lp.limits.toml"]
name = "sre_front-1ghz-lp"
design = "designs/sre_front-1ghz-lp.json"

[vars]
def = "build/1ghz-lp/sre_front/final/final.def"

[files]
synth = "build/1ghz-lp/sre_front/synth/synth.v"
def = "$def"
gds = "build/1ghz-lp/sre_front/final/sre_front.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade-1ghz.sdc", "constraints/sre_front.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade-1ghz.sdc", "constraints/sre_front.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Used by the slices, which the bench simulates around the front end.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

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
name = "jin_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dist_*"
modes = ["func"]
output_ns = [0.0, 0.725]

[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.02, 0.725]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.02, 0.725]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.725]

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
# The project's own checks on their bad inputs, planted in the grade's front
# end. The port clock check reads the flow's final netlist and extraction,
# because a whole run empties its own sign-off folder before this check runs.
[[fault]]
name = "scan_se_low"
build = "sed -i -f tests/cases/scan_se_low.sed build/1ghz-lp/sre_front/final/final.v"
command = "make check-scan-sre_front-1ghz-lp"
says = "SCAN FAIL chain 0"
needs = ["build/1ghz-lp/sre_front/final/final.v"]

[[fault]]
name = "targets_all_slvt"
build = "sed -i -f tests/cases/targets_all_slvt.sed build/1ghz-lp/sre_front/place/placed.def"
command = "make check-targets-1ghz-lp"
says = "FAIL slvt sre_front"
needs = ["build/1ghz-lp/sre_slice/place/placed.def", "build/1ghz-lp/sre_front/place/placed.def", "build/1ghz-lp/windlass_sre/place/placed.def"]

[[fault]]
name = "port_clock_root"
build = "sed -i -f tests/cases/port_clock_root.sed build/1ghz-lp/sre_front/final/final.v"
command = "make check-port-clocks-1ghz-lp FLAT_INPUTS=flow PORT_LEVELS=sre_front"
says = "FAIL port clocks sre_front ss inputs"
needs = ["build/1ghz-lp/sre_front/final/final.v", "build/1ghz-lp/sre_front/final/final.spef"]

# Release 2.1's power intent, held by the internal checks of its own bench
# target on a planted copy of its RTL: the FIFO's read clock gates forced
# open, and then closed on a pop (narrower than the read enable), and the
# distributor's output gate fault that release 2.0's configurations left out.
[[fault]]
name = "lp_fifo_read_gate_open"
build = "patch -p1 --fuzz=0 --batch -d build/1ghz-lp/src < tests/cases/lp_fifo_read_gate_open.patch"
command = "make bench-1ghz-lp BENCH_RUNS=test=merge"
says = "u_read_gate opened without its load condition"

[[fault]]
name = "lp_fifo_read_gate_narrow"
build = "patch -p1 --fuzz=0 --batch -d build/1ghz-lp/src < tests/cases/lp_fifo_read_gate_narrow.patch"
command = "make bench-1ghz-lp BENCH_RUNS=test=merge"
says = "u_read_port port enabled at an edge at which its clock gate stayed closed"

[[fault]]
name = "power_output_gate"
build = "patch -p1 --fuzz=0 --batch -d build/1ghz-lp/src < tests/faults/power_output_gate.patch"
command = "make bench-1ghz-lp BENCH_RUNS=test=merge"
says = "u_output_gate opened without its load condition"

# Sign-off's one surviving mutant of all kinds in release 2.1's front end is a
# FIFO read gate's scan enable stuck at 1 in function mode: no port shows it,
# and the internal checks catch it. (The control survivor, the idle without
# its bank credits, is release 2.0's and is equivalent.)
[[fault]]
name = "lp_fifo_gate_scan_en"
build = "patch -p1 --fuzz=0 --batch -d build/1ghz-lp/src < tests/cases/lp_fifo_gate_scan_en.patch"
command = "make bench-1ghz-lp BENCH_RUNS=test=merge"
says = "u_read_gate opened without its load condition"
