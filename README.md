# Windlass-SRE

Windlass-SRE is the snapshot restore engine of the emulation chip. While the
emulated design's clocks are frozen, it reloads registers and memories from a
checkpoint: it merges a base image with delta journal records arriving at 32
bytes a cycle, keeps the newest version of each of 8,192 pages that is not
beyond the chosen checkpoint, and writes the winning pages through four model
write ports. It is built in ASAP7 for 800 MHz as a top (`windlass_sre`) with
two hardened partitions, the front end (`sre_front`) and the slice
(`sre_slice`, placed four times), and 37 register-file macros.

<img src="runs/windlass_sre_routed.png" alt="Routed top level" width="160"> <img src="runs/sre_slice_routed.png" alt="Routed slice" width="300"> <img src="runs/sre_front_routed.png" alt="Routed front end" width="60">

**Status: release 1.0 is the design with the serial-arithmetic ECO on the
slice (see *The serial-arithmetic ECO* below). Its levels `sre_slice-eco`
and `sre_front` pass sign-off's release run (`signoff run --release`);
`windlass_sre-eco` passes every check but `frozen`, which sign-off will not
run on a top that is unchanged byte for byte (a `tool:` row in
`signoff/pending`, with `make check-eco-top` standing in), so it is OPEN.
The closed design before the ECO stays buildable and signed off: SIGNOFF PASS
at `sre_slice`, `sre_front` and `windlass_sre`.** Figures are from the
layouts of commit d6b23bc (closed design) and 6e718ef (ECO slice), and the
records in `runs/signoff.csv` from the whole runs of commits f6ef2e6
(closed slice and top), 682c00c (`windlass_sre-eco`) and 87c982e
(`sre_slice-eco`, `sre_front`). The RTL,
`BANK_QUEUE_DEPTH` (32) and the partition outlines are frozen (see *RTL
freeze* in `doc/plan.rst`), and every outline is a goal of the locked limits.

## Targets and results

Sign-off figures are from the whole sign-off of each configuration (run table
rows *final, port references per corner, whole sign-off* and *ECO, serial
compares, whole sign-off* in `runs/table.rst`; record `runs/release.rst`).

| Target | Specification | Closed design | Release 1.0 (ECO) | Run |
|---|---|---|---|---|
| Core clock, setup at SS and hold, both modes, every corner | 1.25 ns, setup uncertainty 30 ps, hold 8 ps, 5% OCV | slice +30.4 / +7.1 ps, front end +62.4 / +8.3 ps, top +161.4 / +12.9 ps | slice +26.4 / +6.0 ps, top +161.4 / +12.8 ps | sign-off `slack` |
| Compare-path slack (ECO room) | positive by the slice's 10 ps margin | stored +172.5, filter +108.1, forward +228.2 ps | stored +97.0, filter +186.1, forward +329.7 ps | `make check-compare-slack` |
| Newest-wins loop slack | at least 100 ps before the ECO | 229 ps | 201 ps | flow's final stage, SS |
| Latency, journal to model port | at most 13 cycles | 9 cycles | 9 cycles | bench `test=latency` in sign-off |
| Throughput, uniform pages | one record a cycle | 1000 records per 1000 cycles | 1000 | bench `test=workload` in sign-off |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | slice 0.374%, front end 0.417%, top 1.62% VDD / 2.47% VSS | slice 0.374%, top 1.62% VDD / 2.47% VSS | sign-off `ir` |
| Summed drop, top and partition | 3% per rail | at most 2.886% (VSS, top and front end) | at most 2.886% (the same) | `make check-ir-sum`, `make checks-eco` |
| Power at the workload | (estimate; register files at 3 mW each) | slice 64.1 mW, front end 39.7 mW, top 297.6 mW | slice 64.1 mW, top 297.6 mW | sign-off `power` |
| SLVT share of cells | at most 32% | 0.45% of 84,832 placed cells | the same placement | `make check-targets` |
| Utilization at placement | 54% slice, 52% front end | 53.76% and 52.12% (57.32% and 58.00% final) | 57.40% final slice | `make check-targets`, flow |
| Outline | locked goal on die area | 11,291 / 3,601 / 77,316 um2 | the same | sign-off `goals` |
| Coverage of lines and branches | at least 90% | 100 / 100% (slice, front end), 98.5 / 99.3% (top) | 100 / 100% (slice), 98.5 / 99.3% (top) | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 30/30 and 18/20, front end 29/30 and 19/20, top 29/30 and 20/20 | slice 30/30 and 18/20, top 29/30 and 20/20 | sign-off `mutants` |
| Port registers near the mean clock arrival | within 60 ps | at most 16.7 ps off (front end inputs, SS) | at most 16.7 ps off | `make check-port-clocks`, `make checks-eco` |
| Flat timing across the hierarchy | clean in both modes and corners | setup +112 ps at SS, hold +7 ps at FF | setup +74 ps at SS, hold +7 ps at FF | `make check-flat-timing`, `make checks-eco` |
| Scan shift through every chain, reset from X | pass | pass (12 chains at the top, longest 6,835 flops) | pass, through the ECO slice's final netlist and on the ECO RTL | `make check-scan`, `make check-reset-x` |
| Faults (own checks and review findings) | each fails its check | slice 3, front end 4, top 15, all caught | slice 1, top 2, all caught | sign-off `faults` |
| Sign-off | SIGNOFF PASS at every level | PASS at all three levels | release PASS at `sre_slice-eco` and `sre_front`; `windlass_sre-eco` OPEN on `frozen` only (tool row) | `make signoff`, `make release` |

The SRAM views are typical only and carry a 10% derate; every figure that
rests on them (timing through the register files, power) is an estimate.

Four mutants survive sign-off's own count: the table read enable stuck high
(slice and top) and the distributor's output gate forced on (front end),
which no port shows and which the testbench's internal power-intent checks
catch (planted as faults in every run), and the front end's idle without its
bank credits, which is equivalent and whose invariant is asserted in every
run (see `doc/verification.rst`).

## The serial-arithmetic ECO

After closure both version compares of the slice became modulo-65,536 serial
arithmetic, so that journals which outlive the version space restore
correctly (*Version order* in `doc/interface.rst`). The closed design's
sources stay as they are; the RTL and testbench changes are patches in
`eco/`, which `make eco-sources` applies to a copy in `build/eco/src`. The
wrap run (`test=wrap`) fails on the closed RTL and passes on the ECO RTL.
The ECO is a scripted stage on the closed slice's routed database
(`flow/sre_slice/eco_serial.tcl`): the compare cones are found by tracing,
96 gates are added (10 on spares) and 68 removed, no placed cell moves, and
316 nets are routed again (`runs/eco_slice.rst`). The ECO netlist is proved
equal to the patched RTL. The top keeps its closed database, with the ECO
slice's views and GDS.

To rebuild: `make layout` lays out the closed design and then the ECO, `make
signoff` runs all five configurations and the own checks on both designs,
`make release` runs the release bars on the ECO design's levels, and `make
handoff` writes the released views into `build/handoff`.

## Using it

The test command is `bash .ci/run` (it runs `make ci`: the function checks
of every level and of both ECO configurations with coverage and mutants, the
slice's flow through placement with its equivalence and floorplan checks,
and the early sign-off of every level). Other targets:

| Command | What it does |
|---|---|
| `make synth` | synthesis of every level |
| `make place` | floorplan and placement of every level, partitions first |
| `make layout` | every level to GDS with the partitions' views and the pictures, then the ECO slice and the top's GDS with it |
| `make signoff` | the whole sign-off of all five configurations in turn, then the own checks on the closed design and on the ECO design |
| `make release` | sign-off's release run on the released levels (`sre_slice-eco`, `sre_front`, `windlass_sre-eco`) |
| `make handoff` | the views of the released design into `build/handoff` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) |
| `make checks`, `make checks-eco` | the own checks: scan shift, four-state reset, SLVT and utilization, port register clocks, flat timing, summed drop, compare-path slack (and the unchanged ECO top) |
| `make eco-sources`, `make bench-eco` | the ECO's patched copy of the sources, and the testbench on it |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make bench`, `make bench-verilator` | the twelve testbench runs in either simulator, with the internal checks |
| `make equiv-LEVEL`, `make equiv-LEVEL-placed`, `make equiv-sre_slice-eco` | equivalence of a netlist with the RTL |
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
| `designs/`, `signoff/` | sign-off configurations (closed and ECO), the locked limits, the generated bump and frozen includes, and the pending list |
| `eco/` | the serial-arithmetic ECO's patches and the make include that applies them |
| `runs/` | run table, run records, sign-off figures and layout pictures |
