# Windlass-SRE

Windlass-SRE is the snapshot restore engine of the emulation chip. While the
emulated design's clocks are frozen, it reloads registers and memories from a
checkpoint: it merges a base image with delta journal records arriving at 32
bytes a cycle, keeps the newest version of each of 8,192 pages that is not
beyond the chosen checkpoint, and writes the winning pages through four model
write ports. It is built in ASAP7 for 800 MHz as a top (`windlass_sre`) with
two hardened partitions, the front end (`sre_front`) and the slice
(`sre_slice`, placed four times), and 37 register-file macros. Release 2.0
is its 1 GHz speed grade: release 1.1's function and cycle counts, laid out
again at every level with a 1.0 ns core clock. Release 2.1 is release 2.0
with each register file's read and write clocks gated by their port enables
(74 port clock gates), laid out again at every level, which cuts the
workload's power by about half.

<img src="runs/windlass_sre_routed.png" alt="Routed top level" width="160"> <img src="runs/sre_slice_routed.png" alt="Routed slice" width="300"> <img src="runs/sre_front_routed.png" alt="Routed front end" width="60">

<img src="runs/sre_slice-eco_routed.png" alt="Release 1.0 slice" width="300"> <img src="runs/sre_slice-metal_routed.png" alt="Release 1.1 slice, metal-only" width="300">

<img src="runs/windlass_sre-1ghz_routed.png" alt="Release 2.0 top level" width="160"> <img src="runs/sre_slice-1ghz_routed.png" alt="Release 2.0 slice" width="300"> <img src="runs/sre_front-1ghz_routed.png" alt="Release 2.0 front end" width="60">

<img src="runs/windlass_sre-1ghz-lp_routed.png" alt="Release 2.1 top level" width="160"> <img src="runs/sre_slice-1ghz-lp_routed.png" alt="Release 2.1 slice" width="300"> <img src="runs/sre_front-1ghz-lp_routed.png" alt="Release 2.1 front end" width="60">

**Status: every configuration is signed off at commit 2f9850d.** In clean
checkouts of 2f9850d with empty build folders, `make signoff-800`, `make
signoff-2.0` and `make signoff-2.1` laid out all thirteen configurations
again (the closed design, release 1.0, release 1.1, release 2.0 and release
2.1) and gave SIGNOFF PASS at every one in whole runs, with
`runs/signoff.csv` rewritten unchanged, every own check passing, release
1.0's base layers matching their fingerprints and the core-period sweep
passing all 900 runs. In the same checkouts, sign-off's release runs (`make
release-1.0`, `make release`, `make release-2.0`, `make release-2.1`) gave
SIGNOFF PASS at every level of each release, with every recorded figure
matching and every planted fault caught, and the four hand-offs wrote their
views (`runs/clean_build.rst`, *Every configuration after the flow's stale
hold multicycle was removed*). Each final DEF, netlist, extraction and
partition view equals that built at commit 00fb3fe, before the change
(`runs/layout_digests.txt`). Release 2.1 (register-file clock gates) meets
its power goals at 39.3, 35.9 and 194.7 mW against at most 44, 40 and 215
mW. Release 2.0 is release 1.1's RTL and testbench laid out again at 1.0 ns.
Release 1.1 (the metal-only change), release 1.0 (the serial-arithmetic ECO)
and the closed design stay buildable and signed off beside them. Nothing is
open in `signoff/pending`. The commits after 2f9850d change documents,
records and a script that digests layouts.** The RTL, `BANK_QUEUE_DEPTH`
(32) and the partition outlines are frozen (see *RTL freeze* in
`doc/plan.rst`), and every outline is a goal of the locked limits.

## Targets and results

Sign-off figures are those that the whole runs of `make signoff-800`,
`make signoff-2.0` and `make signoff-2.1` in clean checkouts of commit
2f9850d recorded (`runs/signoff.csv`, rewritten unchanged; run table rows
*clean checkout at 2f9850d* in `runs/table.rst`; record
`runs/clean_build.rst`), and the own checks' figures are from the same
runs. Release 1.1 has release 1.0's figures wherever its column says "the
same".

| Target | Specification | Closed design | Release 1.0 (ECO) | Release 1.1 (metal-only) | Release 2.0 (1 GHz grade) | Release 2.1 (register-file clock gates) | Run |
|---|---|---|---|---|---|---|---|
| Core clock, setup at SS and hold, both modes, every corner | 1.25 ns (1.0 ns in releases 2.0 and 2.1), setup uncertainty 30 ps, hold 8 ps, 5% OCV | slice +30.4 / +7.1 ps, front end +62.4 / +8.3 ps, top +161.4 / +12.9 ps | slice +26.4 / +6.0 ps, top +161.4 / +12.8 ps | slice +26.4 / +6.0 ps, top +161.4 / +12.6 ps | 1.0 ns: slice +33.6 / +7.3 ps, front end +50.0 / +10.2 ps, top +93.8 / +11.8 ps | 1.0 ns: slice +28.6 / +6.8 ps, front end +43.7 / +6.8 ps, top +85.7 / +14.2 ps | sign-off `slack` |
| Compare-path slack (ECO room) | positive by the slice's 10 ps margin | stored +172.5, filter +108.1, forward +228.2 ps | stored +97.0, filter +186.1, forward +329.7 ps | stored +97.0, filter +186.0, forward +329.7 ps | stored +103.3, filter +170.6, forward +158.2 ps | stored +126.8, filter +218.6, forward +130.6 ps | `make check-compare-slack`, `make checks-eco`, `make checks-metal`, `make checks-1ghz`, `make checks-1ghz-lp` |
| New paths of the metal-only change | positive in both modes at SS and FF | | | setup +534.3 ps at SS, hold +78.7 ps at FF |  |  | metal stage, `runs/metal_slice.rst` |
| Cells added, removed, moved, resized against release 1.0 | none (metal-only) | | | 0 / 0 / 0 / 0, 6 nets rerouted |  |  | sign-off `frozen`, `goals` |
| Base layers of release 1.0 | equal to the committed fingerprints | | rebuilt equal at every level | the same | new base layers at every level | new base layers at every level | `make check-fingerprint` |
| Newest-wins loop slack | at least 100 ps before the ECO | 229 ps | 201 ps | the same | 201 ps | 146 ps | flow's final stage, SS |
| Latency, journal to model port | at most 13 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | bench `test=latency` in sign-off |
| Throughput, uniform pages | one record a cycle | 1000 records per 1000 cycles | 1000 | 1000 | 1000 | 1000 | bench `test=workload` in sign-off |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | slice 0.374%, front end 0.417%, top 1.62% VDD / 2.47% VSS | slice 0.374%, top 1.62% VDD / 2.47% VSS | slice 0.374%, top 1.62% VDD / 2.47% VSS | slice 0.248%, front end 0.305%, top 1.38% VDD / 1.11% VSS | slice 0.260%, front end 0.260%, top 0.68% VDD / 0.55% VSS | sign-off `ir` |
| Summed drop, top and partition | 3% per rail | at most 2.886% (VSS, top and front end) | at most 2.886% (the same) | at most 2.886% (the same) | at most 1.668% (VDD, top and front end) | at most 0.940% (VDD, top and front end) | `make check-ir-sum`, `make checks-eco`, `make checks-metal`, `make checks-1ghz`, `make checks-1ghz-lp` |
| Power at the workload | (estimate; each register file at its own Liberty power plus 3 mW, 3.75 mW at 1 GHz); release 2.1 at most 44, 40 and 215 mW | slice 64.1 mW, front end 39.7 mW, top 297.6 mW (register files about 7.4 mW each, 59.5 mW of the slice's) | slice 64.1 mW, top 297.6 mW (register files as in the closed design) | slice 64.1 mW, top 297.6 mW (register files as in the closed design) | slice 79.7 mW, front end 49.2 mW, top 369.9 mW (register files about 9.3 mW each, 74.1 mW of the slice's) | slice 39.3 mW, front end 35.9 mW, top 194.7 mW (goals at most 44, 40 and 215 mW; register files about 4.2 mW (slice) and 6.7 mW (FIFO) each) | sign-off `power`, `runs/release_2_1.rst` |
| SLVT share of cells | at most 32% | 0.45% of 84,832 placed cells | the same placement | the same placement | 4.20% of 84,804 placed cells (slice 4.54%) | 1.54% of 84,716 placed cells (slice 1.44%) | `make check-targets`, `make checks-1ghz`, `make checks-1ghz-lp` |
| Utilization at placement | 54% slice, 52% front end | 53.76% and 52.12% (57.32% and 58.00% final) | 57.40% final slice | the same cells | 53.71% and 52.28% (57.19% and 57.94% final) | 53.72% and 52.32% (56.84% and 56.59% final) | `make check-targets`, flow |
| Outline | locked goal on die area | 11,291 / 3,601 / 77,316 um2 | the same | the same | the same | the same | sign-off `goals` |
| Coverage of lines and branches | at least 90% | 100 / 100% (slice, front end), 98.5 / 99.3% (top) | 100 / 100% (slice), 98.5 / 99.3% (top) | 100 / 100% (slice), 98.5 / 99.3% (top) | 100 / 100% (slice, front end), 97.7 / 98.6% (top) | 100 / 100% (slice, front end), 97.7 / 98.6% (top) | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 30/30 and 18/20, front end 29/30 and 19/20, top 29/30 and 20/20 | slice 30/30 and 18/20, top 29/30 and 20/20 | slice 30/30 and 18/20, top 29/30 and 20/20 | slice 30/30 and 18/20, front end 29/30 and 19/20, top 29/30 and 20/20 | slice 30/30 and 18/20, front end 29/30 and 19/20, top 29/30 and 20/20 | sign-off `mutants` |
| Port registers near the mean clock arrival | within 60 ps | at most 16.7 ps off (front end inputs, SS) | at most 16.7 ps off | at most 16.7 ps off | at most 14.8 ps off (front end inputs, SS) | at most 18.9 ps off (slice inputs, SS) | `make check-port-clocks`, `make checks-eco`, `make checks-metal`, `make checks-1ghz`, `make checks-1ghz-lp` |
| Flat timing across the hierarchy | clean in both modes and corners, every endpoint constrained | setup +112 ps at SS, hold +7 ps at FF | setup +74 ps at SS, hold +7 ps at FF | setup +74 ps at SS, hold +7 ps at FF, 0 unconstrained endpoints | setup +47 ps at SS, hold +7 ps at FF, 0 unconstrained endpoints | setup +44 ps at SS, hold +7 ps at FF, 0 unconstrained endpoints | `make check-flat-timing`, `make checks-eco`, `make checks-metal`, `make checks-1ghz`, `make checks-1ghz-lp` |
| Scan shift through every chain, reset from X | pass | pass (12 chains at the top, longest 6,835 flops) | pass, through the ECO slice's final netlist and on the ECO RTL | pass, through the metal slice's final netlist and on release 1.1's RTL | pass (12 chains at the top, longest 6,835 flops), reset at 1.0 ns | pass (12 chains at the top, longest 6,835 flops), reset at 1.0 ns | `make check-scan`, `make check-reset-x`, `make checks-1ghz`, `make checks-1ghz-lp` |
| Faults (own checks and review findings) | each fails its check | slice 3, front end 4, top 15, all caught | slice 1, top 1, all caught | slice 3, top 3, all caught | slice 3, front end 3, top 4, all caught | slice 6, front end 7, top 6, all caught (release run) | sign-off `faults` |
| Bench at any core period | the twelve runs pass at any ratio and phase to the 20 ns ring | 540 of 540 runs pass over the three designs at 15 periods from 0.90 to 1.40 ns (57 failed on the bench before commit 0b8d718) | the same sweep | the same sweep | 180 of 180 runs at the same 15 periods | 180 of 180 runs at the same 15 periods, with release 2.1's internal checks | `make check-periods`, `runs/period_sweep.rst` |
| Sign-off | SIGNOFF PASS at every level | PASS at all three levels | PASS, and release PASS at `sre_slice-eco`, `sre_front`, `windlass_sre-eco` | PASS at `sre_slice-metal` and `windlass_sre-metal`, and release PASS at `sre_slice-metal`, `sre_front`, `windlass_sre-metal` | PASS at all three levels, and release PASS at `sre_slice-1ghz`, `sre_front-1ghz`, `windlass_sre-1ghz` | PASS at all three levels, and release PASS at `sre_slice-1ghz-lp`, `sre_front-1ghz-lp`, `windlass_sre-1ghz-lp` | `make signoff`, `make release-1.0`, `make release`, `make release-2.0`, `make release-2.1` |

The SRAM views are typical only and carry a 10% derate; every figure that
rests on them (timing through the register files, power) is an estimate.

Four mutants survive sign-off's own count: the table read enable stuck high
(slice and top) and the distributor's output gate forced on (front end),
which no port shows and which the testbench's internal power-intent checks
catch (planted as faults in every run), and the front end's idle without its
bank credits, which is equivalent and whose invariant is asserted in every
run (see `doc/verification.rst`). Release 2.0 has the same four survivors,
since its RTL is release 1.1's. Its configurations do not plant the
power-intent faults, which the closed design's runs plant in the same
modules.

## The serial-arithmetic ECO (release 1.0)

After closure both version compares of the slice became modulo-65,536 serial
arithmetic, so that journals which outlive the version space restore
correctly (*Version order* in `doc/interface.rst`). The closed design's
sources stay as they are; the RTL and testbench changes are patches in
`eco/`, which `make eco-sources` applies to a copy in `build/eco/src`. The
wrap case runs inside `test=journal` on the ECO testbench, so the ECO design
keeps all twelve runs of the closed design; alone (`test=wrap`) it fails on
the closed RTL and passes on the ECO RTL. The ECO is a scripted stage on the
closed slice's routed database (`flow/sre_slice/eco_serial.tcl`): the
compare cones are found by tracing, 96 gates are added (10 on spares) and 68
removed, no placed cell moves, and 316 nets are routed again
(`runs/eco_slice.rst`). The ECO netlist is proved equal to the patched RTL.
The top is not edited: `windlass_sre-eco` reads the closed top's final
database as it is, with the ECO slice's views and GDS, and has no frozen
table.

## Release 1.1: the metal-only ECO

Release 1.1 clears each slice's `credit_error` status bit in the core cycle
that loads the status snapshot (and at core reset), and a surplus credit in
that cycle sets it again, so every credit error is reported by exactly one
capture, but for two losses: a ring reset before the capture is shifted out,
and a capture during a ring reset (*Credit error bit* in
`doc/interface.rst`). It is a third patch, `eco/credit_error_capture.patch`,
applied after release 1.0's two (`make metal-sources`, `build/metal/src`).
The credit run holds the new case; on release 1.0's RTL it fails (`make
bench-metal-base`, `runs/metal_credit_base.rst`).

Release 1.0's base layers are taped out, so the slice changes in metal
alone. `flow/sre_slice/eco_metal.tcl` starts from release 1.0's final slice,
traces the bit's feedback and the snapshot's load enable, and masks the one
with the other on two free spares (a NOR2, and a NAND2 used as an
inverter). It runs no legalization, fill or repair, fails if any cell would
be created, destroyed, resized or moved, and routes the six touched nets
alone (`runs/metal_slice.rst`). The netlist is proved equal to release 1.1's
RTL. Before the stage starts, release 1.0's rebuilt slice must match its
base-layer fingerprint (`fingerprints/1.0`, written by
`checks/fingerprint.py` from the clean-checkout build; `make
check-fingerprint` checks all three levels). The top reads the closed
top's database as it is, with the metal slice's views and GDS.

## Release 2.0: the 1 GHz speed grade

Release 2.0 takes one 32-byte record a cycle at 1.0 GHz, for a model memory
on an HBM3E pseudo-channel. It is release 1.1's RTL and testbench, unchanged,
synthesized and laid out again at every level (`make layout-1ghz`,
`build/1ghz`, configurations `sre_slice-1ghz`, `sre_front-1ghz` and
`windlass_sre-1ghz` with their locked limits). Every cycle count stays, and
the model memory must return each credit within 24 cycles (24 ns), a
requirement that the chip takes on (`doc/integration.rst`, *The 1 GHz
grade*).

* The constraints take the period from `constraints/grade-1ghz.sdc` and
  derive every budget and the `ring_capture` multicycle (11 cycles) from it
  (`doc/budgets.rst`, *The 1 GHz speed grade*). The closed design rebuilds
  byte for byte under the same constraints at 1.25 ns.
* The layout's repair closed every level in the first pass with LVT and
  SLVT cells on the failing cones (4.20% SLVT), so no useful skew and no RTL
  change was needed, and the grade has no patch of its own (`eco/1ghz` is
  empty). The slice repairs its design rules once more after hold repair,
  after its first whole run missed one slew (`runs/grade_1ghz.rst`, *The
  slew miss*).
* The grids were made stronger before the first analysis: M5 and M6 straps
  at half the pitch and more straps over the register files in the
  partitions, M7 straps at half the pitch and a row of bumps more over the
  front end at the top. The top's worst drop fell from 2.47% (VSS, 800 MHz)
  to 1.38% (VDD) at 1 GHz.
* Spare cells stand in every level, by region: 64 in each slice, 48 in the
  front end and 32 in the top's controller strip (`doc/integration.rst`).

## Release 2.1: register-file clock gates

Release 2.1 cuts the 1 GHz grade's power at the workload from 369.9 to
194.7 mW. Sign-off counts each register file at its Liberty power, which
the stand-in Liberty charges on every edge of each clock pin (1.345 pJ), plus
the 3.75 mW that the limits add; in release 2.0 both clocks of every file run
in every cycle, so each file counted about 9.3 mW although the files are idle
in most cycles. Release 2.1 gates each read clock and each write clock with a
clock gate of its own in the register-file wrappers (74 gates, none shared;
SE from `scan_en`), one patch after release 1.1's three
(`eco/1ghz-lp/register_file_clock_gates.patch`, `make sources-1ghz-lp`,
`build/1ghz-lp/src`). Every port keeps its behaviour in every cycle, every
cycle count stays, and the locked bench passes unchanged.

* Each gate opens on its port's enable or on an earlier superset: the
  table's write gate on a record of its quarter in the decision stage (so the
  newest-wins loop gains no gate), the FIFO's read gate on an occupied head
  outside an abort (a pop implies an occupied head). The internal checks of
  release 2.1's copy hold two rows for every gate: it opens only under its
  condition, and it opens at every edge at which its port is enabled
  (`make bench-1ghz-lp`; *Power intent* in `doc/interface.rst`).
* The clock stage takes each gate's CLK pin off before the tree is built,
  swaps the RTL's ICGx1 for ICGx4 LVT, and puts the gate where release 2.0
  put the file's own clock buffer. The macro pins then arrive 59 ps (slice)
  and 81 ps (front end) earlier than in release 2.0, whose buffer drove both
  of a file's pins, which helps the reads and the holds at the files' inputs
  (`runs/release_2_1.rst`).
* Every level closed in the first pass on release 2.0's outlines, pins,
  floorplans, grids, budgets and spares, with no change of constraints.
* Most of the saving comes from the idle half of the workload run. During a
  restore the FIFO's register files are clocked in nearly every cycle and
  draw what they drew in release 2.0, so the run's average understates the
  drop during a restore.

## Thin margins

* The ECO slice's hold slack at sign-off is +6.0 ps at SS, at the
  `dist_data[95]` input against the slice's 20 ps hold budget (+10.1 ps on
  the closed slice). The 4.1 ps lost are in the clocks: the register that
  sign-off takes as the input's reference (nearest the mean clock arrival)
  arrives 3.4 ps earlier on the ECO slice, and the capturing register 0.7 ps
  later (`doc/integration.rst`, *Thin margins*). The real path from the
  front end reads +223 ps flat (`runs/flat_timing.rst`).
* The top's static drop on VSS is 2.47% against its 2.5% share in the
  closed design and both releases before 2.0, at slice 2's supply pins
  (114.97, 240.72 um) with the bumps fed as points on their pads. The summed
  drop with a partition is at most 2.886% of 3%.
* Release 2.1's slice and front end meet hold by +6.8 ps at FF (release
  2.0's slice +7.3 ps), against the flow's 8 ps repair margin; the flat
  timing reads +7 ps.
* Release 2.0's slice meets hold by +7.3 ps at FF, against its 8 ps repair
  margin. The top reads the front end's minimum period from its timing view
  with 4 fs to spare (39 ps at 1.25 ns). Partly traced on the main build's
  grade front end (same layout as the clean checkouts'): the view gives
  `clk` a least period of 0.999996 of the period that it was written at
  (999.996 ps at 1.0 ns, 1099.9956 ps when written at 1.1 ns), and the
  figure did not move when the view was written without the clock
  uncertainty, the derates, the output loads, any port delay, the
  clock-to-ring maximum delay, the `ring_capture` multicycle, or with the
  ring clock at 19 or 20.5 ns or asynchronous to `clk`. The timer's own
  least period of the same layout and constraints is 955.4 ps between
  registers and 974.2 ps with port paths, so the 4 fs is not a timing
  margin; the grade's slice view (992.3 ps against the timer's 980.0 ps)
  and the closed front end's (1211.0 ps against 1203.4 ps) track the timer.
  What in the front end makes the view writer give its clock a least period
  at the written period was not found (run record *The 1 GHz grade: first
  pass to closure*, section *The front end's least period in its view*).

## Open items

* The bench's twelve runs take more than the 40 s that sign-off advises:
  28.7 to 45.7 s at 1.25 ns in the whole runs of the 0b8d718 build, and
  more at 1.0 ns, where the same simulated time holds 25% more core cycles.
  At 1.0 ns, 85% of release 1.1's simulated time drives the ring, each pass
  carrying a check, so it was not shortened (`doc/verification.rst`,
  *Core-period sweep*).
* The interface page's bound that a snapshot loaded at edge t+8 counts a
  record accepted at edge t is read from the RTL. The bench waits for it,
  but no run loads a snapshot at exactly t+8 (the nearest is t+9).
* Several timings of the interface page are read from the RTL, and the
  bench checks only wider bounds or nothing: `jin_ready` rising at edge K+3
  (the bench checks no beat at K or K+1), the end of a restore at the latest
  of e+4, c+4 and t+11, and K+6 with an empty mask, the abort's last
  accepting edge A+2 and picks up to the cycle before A+2, the `credits`
  field's rise, the `frz_req` rise after a late `frz_ack` fall, a beat left
  on the port after the last end record, and a capture during a ring reset
  (*Restore sequence*, *Abort*, *Slice segments* and *Credit error bit* in
  `doc/interface.rst`).
* CI's time against its 20 minutes: the landing of 00fb3fe took 964 s.
  CI runs the function runs four threads each, three side by side beside
  the 4-thread placement on 15 cores; a local run (clone of ce34dc0, empty
  HOME, with sign-off running beside it) passed 23 of 23 steps in 865 s.
  The landing runs' own times are read from the CI of each landing.
* Release 2.0's configurations do not plant the power-intent faults, which
  the closed design's runs plant in the same RTL modules. Release 2.1's
  configurations plant them on its own RTL.
* Release 2.1's register-file clock pins do not keep release 2.0's arrival:
  they are clocked 59 ps (slice) and 81 ps (front end) earlier on average,
  since each gate drives one pin where release 2.0's buffer drove two. All
  timing passes; the record gives the classes (`runs/release_2_1.rst`).

## Rebuilding each release

`make layout` lays out the closed design, then release 1.0 (the ECO slice on
the closed slice) and release 1.1 (the metal-only slice on release 1.0's),
with the top's GDS for each. `make layout-1ghz` lays out release 2.0, the
1 GHz grade, at every level in `build/1ghz`, and `make layout-1ghz-lp`
release 2.1 in `build/1ghz-lp`. `make signoff` runs `make signoff-800` (the
seven configurations of the closed design and releases 1.0 and 1.1, their
own checks, the fingerprint check and their core-period sweep) and then
`make signoff-1ghz` (the six of releases 2.0 and 2.1, their own checks and
sweep, as `make signoff-2.0` and `make signoff-2.1`); each part runs from
a clean checkout on its own. `make release-2.1`, `make release-2.0`, `make
release` and `make release-1.0` run the release bars on release 2.1's, 2.0's, 1.1's and 1.0's
levels. `make handoff` writes release 1.1's views into `build/handoff`,
`make handoff-2.0` release 2.0's into `build/handoff-2.0`, `make
handoff-2.1` release 2.1's into `build/handoff-2.1`, and `make handoff
HANDOFF_SLICE=build/sre_slice-eco` release 1.0's. `python3
scripts/layout_digests.py build` prints a digest of every final DEF,
netlist, extraction and partition view in a build, in the form of
`runs/layout_digests.txt` (those of the signed-off build at 2f9850d), so
that `diff` shows whether a rebuild equals the signed-off layouts.

## Using it

The test command is `bash .ci/run` (it runs `make ci`: the function checks
of every level and of both configurations of each release with coverage, with mutants on release 1.1's two configurations and the front end, the
function checks of releases 2.0 and 2.1 at their tops with coverage (the partitions' 1 GHz configurations and the mutants of the closed slice and top, of release 1.0 and of releases 2.0 and 2.1 are left to the whole sign-off runs), four threads a run and as many side by side as the cores allow, the
slice's flow through placement with its equivalence and floorplan checks,
and the early sign-off of every level and of the grade's synthesized slice). Other targets:

| Command | What it does |
|---|---|
| `make synth` | synthesis of every level |
| `make place` | floorplan and placement of every level, partitions first |
| `make layout` | every level to GDS with the partitions' views and the pictures, then release 1.0's ECO slice and release 1.1's metal-only slice, each with the top's GDS |
| `make layout-1ghz` | release 2.0, the 1 GHz grade: every level synthesized and laid out again at 1.0 ns in `build/1ghz`, with the pictures; `make place-LEVEL-1ghz` and the other stage targets take one stage |
| `make layout-1ghz-lp` | release 2.1: every level synthesized from release 2.1's sources and laid out again in `build/1ghz-lp`, with the pictures; `make place-LEVEL-1ghz-lp` and the other stage targets take one stage |
| `make signoff`, `make signoff-800`, `make signoff-1ghz`, `make signoff-2.0`, `make signoff-2.1` | the whole sign-off of each configuration in turn with the own checks and the core-period sweep: all thirteen, or the 800 MHz line (closed, releases 1.0 and 1.1, with the fingerprint check), or the 1 GHz line (release 2.0, then release 2.1), or one of those two releases |
| `make release-2.1`, `make release-2.0`, `make release`, `make release-1.0` | sign-off's release run on release 2.1's levels (`LEVEL-1ghz-lp`), release 2.0's levels (`sre_slice-1ghz`, `sre_front-1ghz`, `windlass_sre-1ghz`), release 1.1's (`sre_slice-metal`, `sre_front`, `windlass_sre-metal`) or release 1.0's (`sre_slice-eco`, `sre_front`, `windlass_sre-eco`) |
| `make handoff`, `make handoff-2.0`, `make handoff-2.1` | the views of release 1.1 into `build/handoff`, or of release 2.0 or 2.1 into `build/handoff-2.0` or `build/handoff-2.1` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode); `HANDOFF_SLICE` names another slice |
| `make checks`, `make checks-eco`, `make checks-metal` | the own checks: scan shift, four-state reset, SLVT and utilization, port register clocks, flat timing, summed drop, compare-path slack |
| `make checks-1ghz`, `make equiv-1ghz`, `make checks-1ghz-lp`, `make equiv-1ghz-lp` | the same checks and the equivalence of each level's final netlist with its RTL, on the 1 GHz grade (`build/1ghz`, configurations `LEVEL-1ghz`) or on release 2.1 (`build/1ghz-lp`, `LEVEL-1ghz-lp`) |
| `make sources-1ghz-lp`, `make bench-1ghz-lp` | release 2.1's copy of the sources, and the twelve runs on it at 1.0 ns with its internal checks (a row for each port clock gate) |
| `make eco-sources`, `make bench-eco`, `make metal-sources`, `make bench-metal`, `make bench-metal-base` | the patched copies of the sources of release 1.0 and 1.1, the testbench on each, and release 1.1's credit run on release 1.0's RTL (which must fail) |
| `make check-fingerprint`, `make write-fingerprints` | release 1.0's base layers against their committed fingerprints, or the fingerprints written anew |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make bench`, `make bench-verilator` | the twelve testbench runs in either simulator, with the internal checks |
| `make check-periods` | the core-period sweep: the twelve runs of the closed design, release 1.0, release 1.1, release 2.0 and release 2.1 at core periods from 0.90 to 1.40 ns and four that drift against the ring, 900 runs (outside CI); `SWEEP_NAMES` picks designs |
| `make equiv-LEVEL`, `make equiv-LEVEL-placed`, `make equiv-sre_slice-eco`, `make equiv-sre_slice-metal` | equivalence of a netlist with the RTL |
| `make model` | the protocol models (outside CI) |
| `make signoff-early` | the sign-off command's early run on every placed level |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. It also needs
the tools listed with their versions in `tools/README.rst`. `build/` holds
every result and is never committed.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification (`interface.rst`), plan, budgets, floorplan, verification, checks, design review, protocol models, integration |
| `rtl/` | SystemVerilog, one module a file |
| `macros/` | simulation models of the register-file macros |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | protocol models |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | layout scripts by level and stage |
| `checks/`, `tests/` | the project's own checks and their benches and bad inputs |
| `tools/` | the make includes and scripts that name the tools |
| `designs/`, `signoff/` | sign-off configurations (closed, releases 1.0, 1.1, 2.0 and 2.1), the locked limits, the generated bump and frozen includes, and the pending list |
| `eco/` | the patches of releases 1.0, 1.1 and 2.1 (`eco/1ghz-lp`) and the make include that applies them |
| `fingerprints/` | release 1.0's base-layer fingerprints (generated by `checks/fingerprint.py`) |
| `runs/` | run table, run records, sign-off figures, the signed-off layouts' digests (generated by `scripts/layout_digests.py`) and layout pictures |
