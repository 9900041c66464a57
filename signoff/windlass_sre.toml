include = ["signoff/windlass_sre.limits.toml", "signoff/windlass_sre.bumps.toml"]
design = "designs/windlass_sre.json"

[vars]
def = "build/windlass_sre/final/final.def"
slice_views = "build/sre_slice/abstract"
front_views = "build/sre_front/abstract"

[files]
synth = "build/windlass_sre/synth/synth.v"
def = "$def"
gds = "build/windlass_sre/final/windlass_sre.gds"

[[mode]]
name = "func"
sdc = ["constraints/windlass_sre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/windlass_sre.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "sre_slice"
lef = "$slice_views/sre_slice.lef"
gds = "build/sre_slice/final/sre_slice.gds"
lib = { slow = "$slice_views/timing_ss.lib", typical = "$slice_views/timing_tt.lib", fast = "$slice_views/timing_ff.lib" }

[[macro]]
name = "sre_front"
lef = "$front_views/sre_front.lef"
gds = "build/sre_front/final/sre_front.gds"
lib = { slow = "$front_views/timing_ss.lib", typical = "$front_views/timing_tt.lib", fast = "$front_views/timing_ff.lib" }

# Inside the partitions, and simulated as models.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# POWER
# The top is fed at its bump pads on M9. Their points stand in the included
# bumps file, which flow/lib/bumps.py writes from the top's final DEF, so that
# every configuration of the top reads the same plan. Each partition's power
# is its own run's.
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
# Layout findings, planted in copies of the built layout rather than by a new
# layout of the top. Faults start in the order listed, and the DR-07 fault
# runs the ir check with its power analysis twice (about six minutes each),
# so it comes first.

# DR-07: the M8 straps over the front end's height taken out, which must push
# the top's drop past its share.
[[fault]]
name = "dr07_cut_m8_straps"
build = "python3 tests/faults/cut_straps.py build/windlass_sre/final/final.def M8 121 261"
fails = "ir"

# DR-06: every M7 strap of the top taken out with its vias.
[[fault]]
name = "dr06_no_m7_straps"
build = "python3 tests/faults/cut_straps.py build/windlass_sre/final/final.def M7"
fails = "grid"

# DR-08: the front end's outline cut back to the first estimate's 120 um.
[[fault]]
name = "dr08_front_outline"
build = "sed -i -E 's/^DIEAREA \\( 0 0 \\) \\( ([0-9]+) [0-9]+ \\) ;/DIEAREA ( 0 0 ) ( \\1 120000 ) ;/' build/sre_front/place/placed.def"
command = "make check-targets"
says = "FAIL utilization sre_front"
needs = ["build/sre_slice/place/placed.def", "build/sre_front/place/placed.def", "build/windlass_sre/place/placed.def"]

# Findings of the design review put back into the RTL, each caught by the
# bench run that covers it.
[[fault]]
patch = "tests/faults/dr01_end_early.patch"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/faults/dr02_toggle_replay.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/dr03_surplus_credit.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/dr04_abort_waits.patch"
fails = "bench:run/test=credit_hold"

[[fault]]
patch = "tests/faults/dr05_masked_stream.patch"
fails = "bench:run/test=journal"

[[fault]]
patch = "tests/faults/r21_abort_drops_write.patch"
fails = "bench:run/test=abort"

[[fault]]
patch = "tests/faults/r22_abort_early_end.patch"
fails = "bench:run/test=abort"

[[fault]]
patch = "tests/faults/r23_no_reset_window.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r24_req_drop_early.patch"
fails = "bench:run/test=abort"

# The project's own checks on their bad inputs.
[[fault]]
name = "reset_x_frz_error"
build = "patch -p1 --batch -i tests/cases/reset_x_frz_error.patch"
command = "make check-reset-x"
says = "RESET X FAIL frz_error"

# Reports with made-up drops stand in for those of the sign-off runs, which a
# whole run removes before this check runs.
[[fault]]
name = "ir_sum_over"
build = "rm -r tests/cases/ir_sum_within && cp -r tests/cases/ir_sum_over tests/cases/ir_sum_within"
command = "make check-ir-sum SIGNOFF_DIR=tests/cases/ir_sum_within"
says = "FAIL VSS top + sre_slice"

# The power intent is held by the testbench's internal checks, which sign-off's
# bench leaves out, so the mutant that breaks it survives there. This shows the
# checks catching it in every run.
[[fault]]
name = "power_table_read"
patch = "tests/faults/power_table_read.patch"
command = "make bench SIM_DIR=build/fault-bench BENCH_RUNS=test=merge"
says = "read enable 1 without its read condition"
