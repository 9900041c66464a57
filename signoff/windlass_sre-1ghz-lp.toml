include = ["signoff/windlass_sre-1ghz-lp.limits.toml", "signoff/windlass_sre-1ghz-lp.bumps.toml"]
name = "windlass_sre-1ghz-lp"
design = "designs/windlass_sre-1ghz-lp.json"

[vars]
def = "build/1ghz-lp/windlass_sre/final/final.def"
slice_views = "build/1ghz-lp/sre_slice/abstract"
front_views = "build/1ghz-lp/sre_front/abstract"

[files]
synth = "build/1ghz-lp/windlass_sre/synth/synth.v"
def = "$def"
gds = "build/1ghz-lp/windlass_sre/final/windlass_sre.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade-1ghz.sdc", "constraints/windlass_sre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade-1ghz.sdc", "constraints/windlass_sre.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "sre_slice"
lef = "$slice_views/sre_slice.lef"
gds = "build/1ghz-lp/sre_slice/final/sre_slice.gds"
lib = { slow = "$slice_views/timing_ss.lib", typical = "$slice_views/timing_tt.lib", fast = "$slice_views/timing_ff.lib" }
report = "build/signoff/sre_slice-1ghz-lp/report.json"

[[macro]]
name = "sre_front"
lef = "$front_views/sre_front.lef"
gds = "build/1ghz-lp/sre_front/final/sre_front.gds"
lib = { slow = "$front_views/timing_ss.lib", typical = "$front_views/timing_tt.lib", fast = "$front_views/timing_ff.lib" }
report = "build/signoff/sre_front-1ghz-lp/report.json"

# Inside the partitions, and simulated as models.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# POWER
# The top is fed at its bump pads on M9. Their points stand in the included
# bumps file, which flow/lib/bumps.py writes from the grade top's final DEF,
# with a second row of bumps between the rows over the front end. Each
# partition's power is its own run's.
[power]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_settings.update_toggle*"]
reason = "the update toggle flips once per ring update and passes a two-flop synchroniser into the core"

[[crossing]]
scheme = "qualified"
from = ["u_settings.update_target_version*", "u_settings.update_stream_enable*", "u_settings.update_start*", "u_settings.update_abort*"]
reason = "the update register holds still between updates, and the core reads it only in the cycle after the synchronised toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["ring_capture"]
to = ["u_settings.u_snapshot.u_capture_sync.meta*"]
reason = "the controller's status snapshot samples ring_capture through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["u_settings.u_snapshot.snapshot*"]
reason = "the snapshot is loaded within four core cycles of ring_capture rising and then holds until the next capture, while the ring shift register loads it at the next ring_clk edge, 20 ns after the edge that raised ring_capture"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# FAULTS
# The project's own checks on their bad inputs, planted in the grade's RTL
# copy, the grade's final netlists and made-up drop reports.
[[fault]]
name = "reset_x_frz_error"
build = "patch -p1 --batch -d build/1ghz-lp/src < tests/cases/reset_x_frz_error.patch"
command = "make check-reset-x-1ghz-lp"
says = "RESET X FAIL frz_error"

# Reports with made-up drops in the grade's folder names stand in for those of
# the grade's sign-off runs, which a whole run removes before this check runs.
[[fault]]
name = "ir_sum_over"
build = "cp tests/cases/ir_sum_over/sre_slice/report.json tests/cases/ir_sum_grade_lp/sre_slice-1ghz-lp/report.json"
command = "make check-ir-sum-1ghz-lp SIGNOFF_DIR=tests/cases/ir_sum_grade_lp"
says = "FAIL VSS top + sre_slice"

# The slice's decision clock gate tied off in the grade's final slice
# netlist. The flat timing then finds unconstrained endpoints in every slice.
[[fault]]
name = "flat_gate_clock_off"
build = "sed -i -f tests/cases/flat_gate_clock_off.sed build/1ghz-lp/sre_slice/final/final.v"
command = "make check-flat-timing-func-1ghz-lp FLAT_INPUTS=flow"
says = "FAIL endpoints func"
needs = ["build/1ghz-lp/sre_slice/final/final.v", "build/1ghz-lp/sre_slice/final/final.spef", "build/1ghz-lp/sre_front/final/final.v", "build/1ghz-lp/sre_front/final/final.spef", "build/1ghz-lp/windlass_sre/final/final.v", "build/1ghz-lp/windlass_sre/final/final.spef"]

# The top's scan chains through the grade's partitions, with the first scan
# enable of the top's own netlist tied low.
[[fault]]
name = "scan_se_low"
build = "sed -i -f tests/cases/scan_se_low.sed build/1ghz-lp/windlass_sre/final/final.v"
command = "make check-scan-windlass_sre-1ghz-lp"
says = "SCAN FAIL chain 11"
needs = ["build/1ghz-lp/windlass_sre/final/final.v", "build/1ghz-lp/sre_slice/final/final.v", "build/1ghz-lp/sre_front/final/final.v"]

# Release 2.1's power intent at the top's bench: a table write clock gate
# forced open in every slice.
[[fault]]
name = "lp_table_write_gate_open"
build = "patch -p1 --fuzz=0 --batch -d build/1ghz-lp/src < tests/cases/lp_table_write_gate_open.patch"
command = "make bench-1ghz-lp BENCH_RUNS=test=merge"
says = "u_write_gate opened without its load condition"

# Sign-off's surviving mutant of the top's first whole run, a table register
# file's read enable stuck at 1, which no port shows and the internal checks
# catch.
[[fault]]
name = "lp_table_read"
build = "patch -p1 --fuzz=0 --batch -d build/1ghz-lp/src < tests/cases/lp_table_read.patch"
command = "make bench-1ghz-lp BENCH_RUNS=test=merge"
says = "u_read_port port enabled at an edge at which its clock gate stayed closed"
