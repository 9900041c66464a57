# Windlass-SRE

Windlass-SRE is the snapshot restore engine of the emulation chip. While the
emulated design's clocks are frozen, it reloads registers and memories from a
checkpoint: it merges a base image with delta journal records arriving at 32
bytes a cycle, keeps the newest version of each of 8,192 pages that is not
beyond the chosen checkpoint, and writes the winning pages through four model
write ports. It is built in ASAP7 for 800 MHz as a top (`windlass_sre`) with
two hardened partitions, the front end (`sre_front`) and the slice
(`sre_slice`, placed four times), and 37 register-file macros.

<img src="runs/windlass_sre_placed.png" alt="Placed top level" width="160">

**Status: placed at every level; not routed and not signed off.** The clock
trees, routing, GDS and the full sign-off runs are the next work, and every
open item is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, setup uncertainty 30 ps, hold 8 ps | placed setup WNS +102 ps (slice), +62 ps (front end), +275 ps (top); ideal clocks, estimate | `runs/placement.rst`, commit 5a4c3df |
| Newest-wins loop slack | at least 100 ps for the later ECO | 258 ps at placement | `runs/placement.rst`, commit 5a4c3df |
| Latency, journal to model port | at most 13 cycles | 9 cycles | bench `test=latency`, commit 5a4c3df |
| Throughput, uniform pages | one record a cycle | 1000 records per 1000 cycles | bench `test=workload`, commit 5a4c3df |
| SLVT share of cells | at most 32% | 0.5% (slice), 0.6% (front end), 0% (top) at placement | `runs/placement.rst` |
| Utilization | 54% slice, 52% front end | 53.8%, 52.1% | `runs/placement.rst` |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | not run yet | |
| Port budgets and flat timing, both modes and corners | clean | not run yet | |
| Sign-off | SIGNOFF PASS at every level | lock, design and bench pass; the rest not run yet | |

## Using it

The test command is `bash .ci/run` (it runs `make ci`). Other targets:

| Command | What it does |
|---|---|
| `make synth` | synthesis of every level |
| `make place` | floorplan and placement of every level, partitions first |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make bench`, `make bench-verilator` | the twelve testbench runs in either simulator |
| `make equiv-LEVEL`, `make equiv-LEVEL-placed` | equivalence of a netlist with the RTL |
| `make model` | the protocol models (outside CI) |
| `make signoff-early` | the sign-off command's early run on every placed level |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed with their versions in
`tools/README.rst`. `build/` holds every result and is never committed.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification (`interface.rst`), plan, budgets, floorplan, verification, design review, protocol models |
| `rtl/` | SystemVerilog, one module a file |
| `macros/` | simulation models of the register-file macros |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | protocol models |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | layout scripts by level and stage |
| `tools/` | the make includes and scripts that name the tools |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
