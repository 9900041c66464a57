include = ["signoff/windlass_sre-1ghz.limits.toml", "signoff/windlass_sre-1ghz.bumps.toml"]
name = "windlass_sre-1ghz"
design = "designs/windlass_sre-1ghz.json"

[vars]
def = "build/1ghz/windlass_sre/final/final.def"
slice_views = "build/1ghz/sre_slice/abstract"
front_views = "build/1ghz/sre_front/abstract"

[files]
synth = "build/1ghz/windlass_sre/synth/synth.v"
def = "$def"
gds = "build/1ghz/windlass_sre/final/windlass_sre.gds"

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
gds = "build/1ghz/sre_slice/final/sre_slice.gds"
lib = { slow = "$slice_views/timing_ss.lib", typical = "$slice_views/timing_tt.lib", fast = "$slice_views/timing_ff.lib" }
report = "build/signoff/sre_slice-1ghz/report.json"

[[macro]]
name = "sre_front"
lef = "$front_views/sre_front.lef"
gds = "build/1ghz/sre_front/final/sre_front.gds"
lib = { slow = "$front_views/timing_ss.lib", typical = "$front_views/timing_tt.lib", fast = "$front_views/timing_ff.lib" }
report = "build/signoff/sre_front-1ghz/report.json"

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
