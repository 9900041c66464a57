include = ["signoff/windlass_sre.limits.toml", "signoff/windlass_sre.bumps.toml"]
name = "windlass_sre-metal"
design = "designs/windlass_sre-metal.json"

[vars]
def = "build/windlass_sre/final/final.def"
slice_views = "build/sre_slice-metal/abstract"
front_views = "build/sre_front/abstract"

# LAYOUT
# Release 1.1 does not edit the top: its own layout is the closed top's final
# database, read as it is, so this configuration has no frozen table. Its GDS
# is the closed top's streamed again with the metal-only slice's GDS in each
# slice instance, and its timing reads that slice's views.
[files]
synth = "build/windlass_sre/synth/synth.v"
def = "$def"
gds = "build/windlass_sre-metal/final/windlass_sre.gds"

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
gds = "build/sre_slice-metal/final/sre_slice.gds"
lib = { slow = "$slice_views/timing_ss.lib", typical = "$slice_views/timing_tt.lib", fast = "$slice_views/timing_ff.lib" }
report = "build/signoff/sre_slice-metal/report.json"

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
# Release 1.1's rule broken two ways, each caught by the credit run.
[[fault]]
name = "metal_clear_wins"
build = "patch -p1 --fuzz=0 -d build/metal/src < tests/cases/metal_clear_wins.patch"
fails = "bench:run/test=credit_hold"

[[fault]]
name = "metal_clear_at_restore"
build = "patch -p1 --fuzz=0 -d build/metal/src < tests/cases/metal_clear_at_restore.patch"
fails = "bench:run/test=credit_hold"

# The flat timing on a slice netlist whose decision clock gate has its clock
# tied off, so that the gate's registers must show as unconstrained.
[[fault]]
name = "flat_gate_clock_off"
build = "sed -i -f tests/cases/flat_gate_clock_off.sed build/sre_slice/final/final.v"
command = "make check-flat-timing-func FLAT_INPUTS=flow"
says = "FAIL endpoints func"
needs = ["build/sre_slice/final/final.v", "build/sre_slice/final/final.spef", "build/sre_front/final/final.v", "build/sre_front/final/final.spef", "build/windlass_sre/final/final.v", "build/windlass_sre/final/final.spef"]
