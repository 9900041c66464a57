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

**Status: every level routed to GDS and signed off: SIGNOFF PASS at
`sre_slice`, `sre_front` and `windlass_sre` (layout of commit 68d121d), and
every project check passes, flat timing across the hierarchy included.**
The RTL, `BANK_QUEUE_DEPTH` (32) and the partition outlines are frozen (see
*RTL freeze* in `doc/plan.rst`). What stays open is listed in
`signoff/pending`.

## Targets and results

Sign-off figures are from the whole sign-off of each level on the layout of
commit 68d121d (run table rows *final, ring_capture hold untimed, whole
sign-off*, `runs/table.rst`; figures in `runs/signoff.csv`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS and hold at FF, both modes | 1.25 ns, setup uncertainty 30 ps, hold 8 ps, 5% OCV | slice +30.2 / +2.0 ps, front end +51.3 / +9.7 ps, top +152.6 / +15.2 ps | sign-off `slack`, 68d121d |
| Newest-wins loop slack | at least 100 ps for the later ECO | 231 ps (flow's final stage, SS) | `build/sre_slice/final/figures.txt`, 68d121d |
| Latency, journal to model port | at most 13 cycles | 9 cycles | bench `test=latency`, sign-off `bench`, 68d121d |
| Throughput, uniform pages | one record a cycle | 1000 records per 1000 cycles | bench `test=workload`, sign-off `bench`, 68d121d |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | slice 0.375%, front end 0.417%, top 1.62% VDD, 2.47% VSS (fed at M9 bumps) | sign-off `ir`, 68d121d |
| Power at the workload | (estimate; register files at 3 mW each) | slice 64.1 mW, front end 39.7 mW, top 297.7 mW (partitions from their own runs) | sign-off `power`, 68d121d |
| SLVT share of cells | at most 32% | 1.48% (slice), 0.45% (front end), 0% (top) | flow's final stage, 68d121d |
| Utilization | 54% slice, 52% front end | 53.76% and 52.12% at placement; 57.47% and 58.23% final | flow, 68d121d |
| Coverage of lines and branches | at least 90% | 100% / 100% (slice, front end), 98.5% / 99.3% (top) | sign-off `coverage`, 68d121d |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 100% / 90%, front end 93% / 95%, top 90% / 100% | sign-off `mutants`, 68d121d |
| Port registers near the mean clock arrival | within 60 ps | at most 17.7 ps off (front end inputs, SS) | `make check-port-clocks`, sign-off inputs of 68d121d |
| Flat timing across the hierarchy | clean in both modes and corners | setup +51 ps at SS, hold +10 ps at FF, in both modes | `make check-flat-timing`, sign-off inputs of 68d121d |
| Summed drop, top and partition | 3% per rail | at most 2.89% (VSS, top and front end) | `make check-ir-sum`, sign-off reports of 68d121d |
| Sign-off | SIGNOFF PASS at every level | PASS at all three levels | `make signoff`, 68d121d |

The SRAM views are typical only and carry a 10% derate; every figure that
rests on them (timing through the register files, power) is an estimate.

## Using it

The test command is `bash .ci/run` (it runs `make ci`: the function checks
of every level with coverage and mutants, the slice's flow through
placement with its equivalence and floorplan checks, and the early sign-off
of every level). Other targets:

| Command | What it does |
|---|---|
| `make synth` | synthesis of every level |
| `make place` | floorplan and placement of every level, partitions first |
| `make layout` | every level to GDS, with the partitions' views and the pictures |
| `make signoff` | the whole sign-off of each level in turn, then the project's own checks |
| `make checks` | the own checks: scan shift, four-state reset, SLVT and utilization, port register clocks, flat timing, summed drop |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make bench`, `make bench-verilator` | the twelve testbench runs in either simulator |
| `make equiv-LEVEL`, `make equiv-LEVEL-placed` | equivalence of a netlist with the RTL |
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
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records, sign-off figures and layout pictures |
