Clean-checkout build and sign-off
=================================

Every result of the project was rebuilt from committed files in a fresh
clone with an empty ``build/`` folder of its own under ``/var/cache``, with
the make commands that the README names. The runs are recorded here, the
newest first; before the first, ``make signoff`` had only run in parts on
kept builds.

Every configuration after the flow's stale hold multicycle was removed
----------------------------------------------------------------------

Commit 2f9850d deleted ``flow/lib/shift_hold.tcl``, which set a hold
multicycle of 8 from ``ring_capture`` to ``clk`` at every stage from the
clock tree on, and the three lines that sourced it (``clock_tree.tcl``,
``resume.tcl`` and ``read_constraints`` in ``corners.tcl``). The constraints
of all three levels make hold into the capture synchronizers untimed in
both modes by a false path, which outranks a multicycle, so no layout was
expected to move. The flow's other timing settings set no exception:
``unset_case_analysis`` on ``scan_en`` times both modes at once in the
layout stages, ``set_max_fanout`` is a design rule, and synthesis's late
derate and zero clock latency are its margin and ideal clock.

Before and after. A clone of 00fb3fe (the flow with the line) and clean
clones of 2f9850d (without it), each with an empty ``build/``, laid out
every configuration; ``scripts/layout_digests.py`` hashed each final DEF,
netlist and extraction, and each partition's abstract, timing views and
clock arrivals at SS, TT and FF (build stamps left out). All 89 files are
equal: 43 of the 800 MHz designs (``sre_slice``, ``sre_front``,
``windlass_sre``, ``sre_slice-eco``, ``sre_slice-metal``; the ECO and
metal-only tops read the closed top's DEF), 23 of release 2.0 and 23 of
release 2.1, the latter from two clean clones. The GDS files carry their
date and are not digested; sign-off read each of them below. The digests
of 2f9850d are committed as ``runs/layout_digests.txt``. On bad input, a
copy of ``sre_front``'s final files with one placement coordinate changed in
its DEF gave a different DEF digest (the other nine equal), and the same
copy without its TT timing view made the script exit 1 naming the file.

Sign-off. Three clean clones of 2f9850d, each with an empty ``build/`` and
the lock beside it, ran the parts of ``make signoff`` with
``SIGNOFF_JOBS=13``, one whole run at a time: each part's whole runs
started only after the previous part's last whole run had ended, and only
own checks ran beside them. Release 2.0's and 2.1's clones had run ``make
layout-1ghz`` and ``make layout-1ghz-lp`` first (03:11Z to 03:20Z).

.. code-block:: text

   === 2026-12-25T03:11:19Z start 2f9850d                 (make signoff-800)
   PASS fingerprint sre_slice: 160198 instances of build/sre_slice-eco/final/final.def match fingerprints/1.0/sre_slice.txt
   SIGNOFF PASS sre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-metal: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS fingerprint sre_slice: 160198 instances of build/sre_slice-eco/final/final.def match fingerprints/1.0/sre_slice.txt
   PASS fingerprint sre_front: 50384 instances of build/sre_front/final/final.def match fingerprints/1.0/sre_front.txt
   PASS fingerprint windlass_sre: 859029 instances of build/windlass_sre/final/final.def match fingerprints/1.0/windlass_sre.txt
   core-period sweep: 540 runs, 540 passed, 0 failed, 202 s with 12 jobs
   === 2026-12-25T05:12:48Z make signoff-800 rc=0
   === 2026-12-25T04:44:34Z start 2f9850d                 (make signoff-2.0)
   SIGNOFF PASS sre_slice-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   core-period sweep: 180 runs, 180 passed, 0 failed, 68 s with 12 jobs
   === 2026-12-25T05:27:16Z make signoff-2.0 rc=0
   === 2026-12-25T05:17:34Z start 2f9850d                 (make signoff-2.1)
   SIGNOFF PASS sre_slice-1ghz-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front-1ghz-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-1ghz-lp: 30 passed; not applicable: frozen, antenna, rebuilt, record
   core-period sweep: 180 runs, 180 passed, 0 failed, 60 s with 12 jobs
   === 2026-12-25T05:59:36Z make signoff-2.1 rc=0

Every ``--record`` rewrote ``runs/signoff.csv`` unchanged in its clone, so
every recorded sign-off figure is also a figure of these runs. The own
checks all passed, with the figures of the earlier clean checkouts:

.. code-block:: text

   design        flat setup SS / hold FF   compare slack stored / filter / forward   SLVT of all cells
   closed        +0.112 / +0.007 ns        +172.5 / +108.1 / +228.2 ps               0.45% of 84,832
   release 1.0   +0.074 / +0.007 ns        +97.0 / +186.1 / +329.7 ps
   release 1.1   +0.074 / +0.007 ns        +97.0 / +186.0 / +329.7 ps
   release 2.0   +0.047 / +0.007 ns        +103.3 / +170.6 / +158.2 ps               4.20% of 84,804
   release 2.1   +0.044 / +0.007 ns        +126.8 / +218.6 / +130.6 ps               1.54% of 84,716

   port register clocks: at most 16.7 ps (800 MHz), 14.8 ps (release 2.0)
   and 18.9 ps (release 2.1) from the mean (limit 60)
   summed drop: 4 passed, 0 failed in every design; at most 2.886%
   (800 MHz), 1.668% (release 2.0) and 0.940% (release 2.1)

Equivalence, scan shift through every chain and the four-state reset
passed at every level of every design, and every part returned 0. The
thirteen whole runs wrote their reports at ``sre_slice`` 03:27Z,
``sre_front`` 03:31Z, ``windlass_sre`` 03:51Z, ``sre_slice-eco`` 04:05Z,
``windlass_sre-eco`` 04:18Z, ``sre_slice-metal`` 04:26Z,
``windlass_sre-metal`` 04:44Z, ``sre_slice-1ghz`` 04:54Z, ``sre_front-1ghz``
04:58Z, ``windlass_sre-1ghz`` 05:17Z, ``sre_slice-1ghz-lp`` 05:27Z,
``sre_front-1ghz-lp`` 05:32Z and ``windlass_sre-1ghz-lp`` 05:49Z, about
2 h 25 min for all thirteen.

Release runs and hand-offs. After the last whole run of ``make signoff``,
the release runs ran in the same clones, one at a time (each copies its
clone's whole-run reports aside first, since a run empties its folder):

.. code-block:: text

   === 2026-12-25T05:50:34Z start 2f9850d make release
   SIGNOFF PASS sre_slice-metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sre_front: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS windlass_sre-metal: 31 passed; not applicable: frozen, antenna, rebuilt
   === 2026-12-25T06:21:12Z make release rc=0
   === 2026-12-25T06:21:17Z start 2f9850d make release-2.1
   SIGNOFF PASS sre_slice-1ghz-lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sre_front-1ghz-lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS windlass_sre-1ghz-lp: 31 passed; not applicable: frozen, antenna, rebuilt
   === 2026-12-25T06:51:00Z make release-2.1 rc=0
   === 2026-12-25T06:51:05Z start 2f9850d make release-2.0
   SIGNOFF PASS sre_slice-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sre_front-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS windlass_sre-1ghz: 31 passed; not applicable: frozen, antenna, rebuilt
   === 2026-12-25T07:18:55Z make release-2.0 rc=0
   === 2026-12-25T07:18:55Z start 2f9850d make release-1.0
   SIGNOFF PASS sre_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sre_front: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS windlass_sre-eco: 31 passed; not applicable: frozen, antenna, rebuilt
   === 2026-12-25T07:41:57Z make release-1.0 rc=0

In every release run the record check matched 18 of 18 figures at each
level, and every planted fault was caught: release 1.1 3, 4 and 3 (slice,
front end, top), release 2.1 6, 7 and 6, release 2.0 3, 3 and 4,
and release 1.0 1, 4 and 1. ``make handoff`` (release 1.1), ``make handoff
HANDOFF_SLICE=build/sre_slice-eco`` (release 1.0), ``make handoff-2.0`` and
``make handoff-2.1`` wrote their views in these clones, each rc 0.

Release 2.1's flow and the earlier layouts
------------------------------------------

Release 2.1 changes the clock stage shared by every level
(``flow/lib/clock_tree.tcl``): where a register file's clock pin hangs on a
port clock gate, the gate is taken off and put back instead of the pin. No
earlier design has such a gate, so their layouts must not move. At commit
4115712 (the flow change) every layout of the closed design, release 1.0,
release 1.1 and release 2.0 was rebuilt in the main build (``make layout``,
``make layout-1ghz``) and compared with the clean checkout of aa258e9 below:
the final DEF (without its header comments), the final netlist and the final
extraction (without its date) of ``sre_slice``, ``sre_front``,
``windlass_sre``, ``sre_slice-eco``, ``sre_slice-metal`` and the three levels
of release 2.0 are equal byte for byte, and so are the partitions' abstracts
and timing views at the three corners. ``make check-fingerprint`` passes at
all three levels. The sign-off runs of aa258e9 therefore judged the same
layouts as the current flow builds; they were not run again at the new
commits.

Release 2.1 in a clean checkout
-------------------------------

A clone of commit b18d86b with an empty ``build/`` ran ``make release-2.1
SIGNOFF_JOBS=11``, which laid out release 2.1 again (``make layout-1ghz-lp``)
and ran sign-off's release bars at its three levels. Its final DEFs and
netlists equal those of the main build whose whole runs are recorded in
``runs/release_2_1.rst``. The release run gave SIGNOFF PASS at ``sre_slice-1ghz-lp``,
``sre_front-1ghz-lp`` and ``windlass_sre-1ghz-lp`` (30, 30 and 31 checks
passed; record 18 of 18 figures equal to ``runs/signoff.csv`` at each level;
faults 6, 7 and 6 of 6, 7 and 6 caught, including the three added after the
first whole runs), rc 0 in 72 min 26 s with layout. ``make handoff-2.1`` in
the same clone then wrote release 2.1's views (rc 0, 1 min); its manifest
equals the main build's except for the GDS files, which carry their date.

Release 2.1's part of make signoff in a clean checkout
------------------------------------------------------

A clone of commit 0f180c8 with an empty ``build/`` ran ``make signoff-2.1
SIGNOFF_JOBS=13``: ``make layout-1ghz-lp``, the whole runs of
``sre_slice-1ghz-lp``, ``sre_front-1ghz-lp`` and ``windlass_sre-1ghz-lp``
with ``--record``, ``make checks-1ghz-lp`` and the release's sweep. It ended
with rc 0 after 5,786 s (18:29Z to 20:05Z).

* SIGNOFF PASS at the three levels (29, 29 and 30 checks passed), and
  ``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure
  of release 2.1 is also this run's.
* Own checks: equivalence at the three levels; scan shift through every
  chain at every level; four-state reset at 1.0 ns; SLVT 1.54% of 84,716
  placed cells, utilization 53.72% and 52.32%; flat timing setup +0.044 ns
  at SS and hold +0.007 ns at FF in function mode, +0.475 / +0.007 ns in
  shift mode, no unconstrained endpoint; port clocks at most 18.9 ps from
  the mean; summed drop at most 0.940%; compare slack stored +126.8, filter
  +218.6, forward +130.6 ps.
* Sweep: 180 of 180 runs at the fifteen periods (134 s with 12 jobs).

The other parts, ``make signoff-800`` and ``make signoff-2.0``, did not run
from a clean checkout at these commits; the next section explains why their
layouts are those that the clean checkout of aa258e9 signed off. All three
parts ran at 2f9850d (first section).

All ten configurations in one make signoff
------------------------------------------

Clone of commit aa258e9 with an empty ``build/`` of its own under
``/var/cache`` and the lock beside it: ``make signoff SIGNOFF_JOBS=13``, on
a machine otherwise quiet apart from single-thread timing-view runs in
another folder during the first hour. It rebuilt every layout (``make
layout``, then ``make layout-1ghz``, together about 20 minutes), ran the
ten whole runs with ``--record`` one after another, then the own checks of
the closed design, release 1.0, release 1.1 and the grade, the fingerprint
check and the core-period sweep. It took 5 hours 17 minutes (05:29Z to
10:47Z) and returned 0. The ten records rewrote ``runs/signoff.csv``
unchanged, so every sign-off figure of the README's targets table is also a
figure of this run. The commits after aa258e9 change CI, records and
documents only.

.. code-block:: text

   === 2026-12-24T05:29:38Z start aa258e9
   PASS fingerprint sre_slice: 160198 instances of build/sre_slice-eco/final/final.def match fingerprints/1.0/sre_slice.txt
   SIGNOFF PASS sre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-metal: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS fingerprint sre_slice: 160198 instances of build/sre_slice-eco/final/final.def match fingerprints/1.0/sre_slice.txt
   PASS fingerprint sre_front: 50384 instances of build/sre_front/final/final.def match fingerprints/1.0/sre_front.txt
   PASS fingerprint windlass_sre: 859029 instances of build/windlass_sre/final/final.def match fingerprints/1.0/windlass_sre.txt
   core-period sweep: 720 runs, 720 passed, 0 failed, 494 s with 12 jobs
   === 2026-12-24T10:47:06Z make signoff rc=0

The whole runs wrote their reports at ``sre_slice`` 06:06Z, ``sre_front``
06:13Z, ``windlass_sre`` 07:08Z, ``sre_slice-eco`` 07:26Z,
``windlass_sre-eco`` 07:51Z, ``sre_slice-metal`` 08:11Z,
``windlass_sre-metal`` 08:43Z, ``sre_slice-1ghz`` 08:59Z and
``sre_front-1ghz`` 09:06Z, ``windlass_sre-1ghz`` 09:38Z (its ``drc`` took
1,336 s).

The own checks in the same run all passed:

.. code-block:: text

   design        flat setup SS / hold FF   compare slack stored / filter / forward   SLVT of all cells
   closed        +0.112 / +0.007 ns        +172.5 / +108.1 / +228.2 ps               0.45% of 84,832
   release 1.0   +0.074 / +0.007 ns        +97.0 / +186.1 / +329.7 ps
   release 1.1   +0.074 / +0.007 ns        +97.0 / +186.0 / +329.7 ps
   release 2.0   +0.047 / +0.007 ns        +103.3 / +170.6 / +158.2 ps               4.20% of 84,804

   port register clocks: at most 16.7 ps from the mean (limit 60) in every design
   summed drop: 4 passed, 0 failed, in every design

Not run in this clone: the release runs (``make release-2.0``, ``make
release``, ``make release-1.0``) and the hand-offs. They last passed in the
clean checkouts of c7a26c9 (release 2.0) and 0b8d718 (releases 1.0 and
1.1), on layouts that this run rebuilt to the same recorded figures.

The 1 GHz grade, and constraints that take one period
-----------------------------------------------------

Two clones, each with an empty ``build/`` of its own under ``/var/cache`` and
the lock beside it.

The clone of commit 7f9947a ran ``make signoff SIGNOFF_JOBS=8`` from
00:17Z. Its ``make layout`` rebuilt the closed design, release 1.0 and
release 1.1 under the constraints that compute every budget from the core
period, and the final DEFs of ``sre_slice``, ``sre_front``, ``windlass_sre``
and ``sre_slice-eco`` equal those of the main build folder, which was laid
out before the change. Four whole runs passed with the figures in
``runs/signoff.csv`` unchanged:

.. code-block:: text

   SIGNOFF PASS sre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The run was then stopped, during ``windlass_sre-eco``, to free the cores for
the grade's release run: its grade layout predates the slice's slew fix, so
its last three runs would have judged a stale slice. For the three
configurations that it did not reach, ``signoff run --only
sdc,slack,exceptions,constrained,clocks,electrical`` on the main build
folder (whose layouts equal the clone's) gave the recorded figures exactly,
for example ``windlass_sre-metal`` setup +0.161404 ns and hold +0.012568 ns,
8 exceptions and 5,968 timed endpoints.

The clone of commit c7a26c9 ran the grade alone: ``make layout-1ghz`` (6
minutes 43 seconds), the three whole runs with ``--record`` (28, 15 and 60
minutes), ``make checks-1ghz``, ``make release-2.0`` and ``make
handoff-2.0``. The release runs compared every recorded figure (18 of 18 at
each level). The grade's core-period sweep ran in the main build folder
(run record *Core-period sweep*, section *The 1 GHz grade*). Its synthesized netlists and final DEFs equal the main
build folder's byte for byte. The figures are in the run record *The 1 GHz
grade: first pass to closure*.

.. code-block:: text

   === 01:04Z make layout-1ghz rc 0
   SIGNOFF PASS sre_slice-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   === 02:53Z make checks-1ghz rc 0
   SIGNOFF PASS sre_slice-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sre_front-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS windlass_sre-1ghz: 31 passed; not applicable: frozen, antenna, rebuilt
   === 04:58Z make release-2.0 rc 0
   === 04:59Z make handoff-2.0 rc 0

* At the time, the ten configurations had not run in one ``make signoff``
  from one clean checkout (done since, in the section above): the closed design, release 1.0 and 1.1 were judged at
  7f9947a and the grade at c7a26c9, as above. The commits between them add
  the own checks, sweep and CI steps of the grade, its faults and
  documents, and change the grade's slice settings and one step at global
  route, a second design repair that only the grade's slice turns on.
* ``make -k checks SCAN_STAGE=final/final`` ran again in the 7f9947a clone
  after the run was stopped, and every check passed with the figures of the
  0b8d718 build (flat timing +0.112 ns setup at SS and +0.007 ns hold at FF,
  port registers at most 16.7 ps from the mean, summed drop and compare
  slack as before). ``make checks-eco``, ``make checks-metal`` and the
  closed designs' period sweep were not run again: their RTL, bench and
  layouts are unchanged, and their constraints give the same figures.

The fixed bench, with both releases, in one clone
-------------------------------------------------

Clone of commit 0b8d718 (the bench that holds at any core period) with an
empty ``build/`` of its own under ``/var/cache``: ``make signoff
SIGNOFF_JOBS=14``, then ``make release SIGNOFF_JOBS=14`` (release 1.1),
``make release-1.0 SIGNOFF_JOBS=14`` and ``make handoff`` on the same build.
This is the run that the README's figures name.

.. code-block:: text

   === 2026-12-23T18:06:28Z start 0b8d718
   PASS fingerprint sre_slice: 160198 instances of build/sre_slice-eco/final/final.def match fingerprints/1.0/sre_slice.txt
   SIGNOFF PASS sre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-metal: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF_MODE=func PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 FLAT_REPORT_DIR=build/checks/flat_timing \
   SIGNOFF_MODE=shift PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 FLAT_REPORT_DIR=build/checks/flat_timing \
   SIGNOFF_MODE=func PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 FLAT_REPORT_DIR=build/checks-eco/flat_timing \
   SIGNOFF_MODE=shift PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 FLAT_REPORT_DIR=build/checks-eco/flat_timing \
   SIGNOFF_MODE=func PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 FLAT_REPORT_DIR=build/checks-metal/flat_timing \
   SIGNOFF_MODE=shift PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 FLAT_REPORT_DIR=build/checks-metal/flat_timing \
   PASS fingerprint sre_slice: 160198 instances of build/sre_slice-eco/final/final.def match fingerprints/1.0/sre_slice.txt
   PASS fingerprint sre_front: 50384 instances of build/sre_front/final/final.def match fingerprints/1.0/sre_front.txt
   PASS fingerprint windlass_sre: 859029 instances of build/windlass_sre/final/final.def match fingerprints/1.0/windlass_sre.txt
   core-period sweep: 540 runs, 540 passed, 0 failed, 188 s with 12 jobs
   === 2026-12-23T21:10:02Z make signoff rc=0
   SIGNOFF PASS sre_slice-metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sre_front: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS windlass_sre-metal: 31 passed; not applicable: frozen, antenna, rebuilt
   === 2026-12-23T22:00:29Z make release rc=0
   SIGNOFF PASS sre_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sre_front: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS windlass_sre-eco: 31 passed; not applicable: frozen, antenna, rebuilt
   === 2026-12-23T22:44:17Z make release-1.0 rc=0
   === 2026-12-23T22:45:20Z make handoff rc=0

   lock-only runs after the third whole run, 2026-12-23T18:58Z:
   signoff 1.6d: sre_slice (block, asap7); logs in build/lock-check/sre_slice
   PASS  lock         2 of 2 items passed, 0 s
   signoff 1.6d: sre_front (block, asap7); logs in build/lock-check/sre_front
   PASS  lock         2 of 2 items passed, 0 s
   signoff 1.6d: windlass_sre (block, asap7); logs in build/lock-check/windlass_sre
   PASS  lock         2 of 2 items passed, 0 s

* ``make layout`` inside ``make signoff`` rebuilt the closed design, release
  1.0 and release 1.1 in about 11 minutes. The metal stage again used a NOR2
  and a NAND2 as an inverter on the feedback net ``_04823_`` with the load
  pulse ``_12521_``, checked over 8,848 end points.
* The seven whole runs took about 2 h 5 min at 14 jobs, and every one passed.
  ``--record`` rewrote ``runs/signoff.csv`` unchanged, so every recorded
  figure of the seven configurations equals the one committed, to the last
  digit: setup / hold +30.4 / +7.1, +62.4 / +8.3 and +161.4 / +12.9 ps
  (slice, front end, top, closed design), +26.4 / +6.0 and +161.4 /
  +12.8 ps (release 1.0), +26.4 / +6.0 and +161.4 / +12.6 ps (release 1.1),
  the top's drop 2.47% (VSS) and power 297.6 mW. Bench figures 1000 records
  per 1000 cycles and 9 cycles at every level.
* **Not compared in the three closed whole runs: the lock.** ``sre_slice``,
  ``sre_front`` and ``windlass_sre`` started before the clone had the lock
  to compare with, so sign-off's ``lock`` check reported itself not
  applicable (28, 28 and 29 passed, one fewer than in the run of 6a91d49).
  The lock was in place from the fourth run on. A lock-only run of each of
  the three levels on the same clone, right after (``signoff run
  signoff/LEVEL.toml --only lock``), passed 2 of 2 at each, and every
  release run below compared the lock and passed it.
* ``sre_slice-metal`` against release 1.0's final slice DEF: frozen 5 of 5,
  0 cells added, removed, moved and resized, 6 nets rerouted, goals 7 of 7.
* The own checks that ``make signoff`` runs all passed, in about 45 minutes
  with the sweep: ``make checks``, ``make checks-eco``, ``make
  checks-metal``, ``make check-fingerprint`` and ``make check-periods``.
  Their figures equal those of the 6a91d49 run: flat timing setup +112 ps
  (closed) and +74 ps (releases 1.0 and 1.1) at SS, hold +7 ps at FF, 0
  unconstrained endpoints; port registers at most 16.7 ps from the mean;
  summed drop at most 2.886%; compare-path slack +172.5 / +108.1 / +228.2 ps
  (closed), +97.0 / +186.1 / +329.7 ps (release 1.0) and +97.0 / +186.0 /
  +329.7 ps (release 1.1). The core-period sweep passed 540 of 540 runs
  (record :doc:`period_sweep`, section *The fixed bench*).
* ``make release`` gave SIGNOFF PASS with nothing open at all three levels
  of release 1.1 in 50 minutes. Each ``record`` check compared 18 of 18
  figures with this build's whole runs; the top's ``levels`` passed 2 of 2
  and its ``faults`` 3 of 3.
* ``make release-1.0`` gave SIGNOFF PASS with nothing open at all three
  levels of release 1.0 in 44 minutes, each ``record`` check 18 of 18, the
  top's ``levels`` 2 of 2 and its ``faults`` 1 of 1. Release 1.0's release
  pass before this was from the clean checkout of a622535.
* ``make handoff`` wrote release 1.1's views, its manifest naming commit
  0b8d718.


All seven configurations in one clone
-------------------------------------

Clone of commit 6a91d49 with an empty ``build/`` of its own under
``/var/cache``: ``make signoff SIGNOFF_JOBS=14``, then ``make release
SIGNOFF_JOBS=14`` (release 1.1) and ``make handoff`` on the same build. The
README's figures named this run until the one above.

.. code-block:: text

   === 2026-12-23T08:38:48Z start 6a91d49
   SIGNOFF PASS sre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-metal: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS fingerprint sre_slice: 160198 instances of build/sre_slice-eco/final/final.def match fingerprints/1.0/sre_slice.txt
   PASS fingerprint sre_front: 50384 instances of build/sre_front/final/final.def match fingerprints/1.0/sre_front.txt
   PASS fingerprint windlass_sre: 859029 instances of build/windlass_sre/final/final.def match fingerprints/1.0/windlass_sre.txt
   === 2026-12-23T11:25:59Z make signoff rc=0
   SIGNOFF PASS sre_slice-metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sre_front: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS windlass_sre-metal: 31 passed; not applicable: frozen, antenna, rebuilt
   === 2026-12-23T12:09:26Z make release rc=0
   === 2026-12-23T12:10:18Z make handoff rc=0

* ``make layout`` inside ``make signoff`` rebuilt the closed design,
  release 1.0 and release 1.1, synthesis included, in about 11 minutes at
  4 threads. The metal stage started on the fingerprint check of release
  1.0's slice and again used a NOR2 and a NAND2 on the feedback net
  ``_04823_`` with the load pulse ``_12521_``, checked over 8,848 end points.
* The seven whole runs took 2 h 6 min at 14 jobs, and every one passed.
  ``--record`` rewrote ``runs/signoff.csv`` unchanged, so every figure of
  the seven configurations equals the one committed, to the last digit.
  Among them: setup +30.4 / +62.4 / +161.4 ps and hold +7.1 / +8.3 / +12.9 ps
  (slice, front end, top, closed design); +26.4 / +6.0 ps and +161.4 /
  +12.8 ps (release 1.0); +26.4 / +6.0 ps and +161.4 / +12.6 ps (release
  1.1); the top's drop 2.47% (VSS) and power 297.6 mW.
* ``sre_slice-metal`` against release 1.0's final slice DEF: frozen 5 of 5,
  0 cells added, removed, moved and resized, 6 nets rerouted, goals 7 of 7.
  ``windlass_sre-metal``'s ``levels`` read the slice's and the front end's
  runs of this build.
* The own checks that ``make signoff`` runs all passed (29 minutes):
  ``make checks``, ``make checks-eco``, ``make checks-metal`` and ``make
  check-fingerprint``. Flat timing with every endpoint constrained: setup
  +112 ps (closed) and +74 ps (releases 1.0 and 1.1) at SS, hold +7 ps at FF
  in both modes. Port registers at most 16.7 ps from the mean; summed drop
  at most 2.886%; compare-path slack +172.5 / +108.1 / +228.2 ps (closed),
  +97.0 / +186.1 / +329.7 ps (release 1.0) and +97.0 / +186.0 / +329.7 ps
  (release 1.1); scan shift through all 12 chains and reset from X on each
  design.
* ``make release`` gave SIGNOFF PASS with nothing open at all three levels
  of release 1.1 in 43 minutes. Each ``record`` check compared 18 of 18
  figures with this build's whole runs; the top's ``levels`` passed 2 of 2
  and its ``faults`` 3 of 3.
* ``make handoff`` wrote release 1.1's views, its manifest naming commit
  6a91d49 with the slice from ``build/sre_slice-metal``.
* ``make release`` streamed the closed design's three GDS files again
  before its runs, since the GDS steps were phony targets then; the release
  runs judged the GDS as streamed again. Commit 163a7b9 makes each GDS a file
  target, so a repeated ``make layout`` streams nothing (next section).

A repeated layout streams nothing
---------------------------------

Clone of commit 77e6795 (the GDS file targets of 163a7b9, and the layout
pictures keeping their own dates) with an empty ``build/``: ``make layout``,
``make layout`` again, then ``make check-fingerprint``.

.. code-block:: text

   === 2026-12-23T12:09:35Z start 77e6795
   === 2026-12-23T12:18:43Z layout rc=0
   === 2026-12-23T12:18:48Z second layout rc=0
   PASS fingerprint sre_slice: 160198 instances of build/sre_slice-eco/final/final.def match fingerprints/1.0/sre_slice.txt
   PASS fingerprint sre_front: 50384 instances of build/sre_front/final/final.def match fingerprints/1.0/sre_front.txt
   PASS fingerprint windlass_sre: 859029 instances of build/windlass_sre/final/final.def match fingerprints/1.0/windlass_sre.txt
   === 2026-12-23T12:18:58Z fingerprint rc=0

The first ``make layout`` took 9 minutes and streamed each of the seven GDS
files once; the second took 5 seconds, streamed no GDS and drew no picture,
and every GDS kept its date. The pictures drawn by the first equal the
committed ones byte for byte. No sign-off ran on this clone. Its final DEFs
of the three closed levels, the ECO slice and the metal slice equal those
of the 6a91d49 build byte for byte.

Release 1.0 and the closed design
---------------------------------

Clone of commit a622535, ``make signoff SIGNOFF_JOBS=10``, then ``make
release`` and ``make handoff`` on the same build.

.. code-block:: text

   === 2026-12-23T02:37:23Z start a622535
   SIGNOFF PASS sre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
   === 2026-12-23T05:11:32Z signoff rc=0
   SIGNOFF PASS sre_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sre_front: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS windlass_sre-eco: 31 passed; not applicable: frozen, antenna, rebuilt
   === 2026-12-23T06:02:00Z release rc=0
   === 2026-12-23T06:03:00Z handoff rc=0

The three release runs (``signoff run --release``) took 51 minutes, and each
``record`` check compared 18 of 18 figures with the whole run's records.
``make handoff`` wrote release 1.0's views (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC of each mode) for all three levels, its manifest
naming commit a622535 and the slice from ``build/sre_slice-eco``.

* The layout of every level, the ECO slice and the top's GDS took about 8
  minutes (``make layout`` inside ``make signoff``, synthesis included). The
  five whole runs and the own checks on the closed and the ECO design took
  2 h 26 min at 10 jobs.
* Every layout equals the one the README's figures came from: the same
  slack, drop, power, cell area and wire length to the last digit in
  ``runs/signoff.csv``, which the ``--record`` runs rewrote unchanged.
* ``windlass_sre-eco`` has no frozen table now and passes. Its first run
  without one is this.
* The ECO configurations ran the closed design's twelve runs, with the wrap
  case inside ``test=journal``. Mutants: ``sre_slice-eco`` 30 of 30 and 18
  of 20 (the two survivors are the table read enable's term stuck at 1),
  ``windlass_sre-eco`` 29 of 30 and 20 of 20 (a table read enable stuck at 1),
  the same counts as with ``test=wrap`` in place of random seed 2.
* Own checks (``make checks``, ``make checks-eco``) all passed: port
  registers at most 16.7 ps from the mean, summed drop at most 2.886%,
  compare-path slack stored +172.5 / filter +108.1 / forward +228.2 ps
  (closed) and +97.0 / +186.1 / +329.7 ps (ECO), flat setup +112 ps (closed)
  and +74 ps (ECO) at SS and hold +7 ps at FF.

The flat timing of this run used the script before the shift-mode fix of
commit 4e17af5. Run again on this build with the fixed script, function
mode is unchanged and shift hold at FF reads +7.08 ps in place of +8.90 ps
(run record *Flat timing against the levels' own figures*).

Release 1.1
-----------

Clone of commit d7e99ea. ``make layout`` rebuilt every level, release 1.0
and release 1.1 in 11 minutes. Release 1.0's final DEFs of all three levels
matched their fingerprints (``make check-fingerprint``), the metal stage
started on that check, and its database, views and DEFs equal those of the
working build byte for byte. Release 1.1's configurations then had their
whole runs and release runs, with the same commands that ``make signoff``
and ``make release`` run:

.. code-block:: text

   SIGNOFF PASS sre_slice-metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-metal: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-metal: 31 passed; not applicable: antenna, rebuilt, levels
   === 2026-12-23T07:55:54Z release sre_slice-metal rc=0

* ``sre_slice-metal``: frozen 5 of 5 against release 1.0's final slice DEF
  (0 cells added, removed, moved and resized, 6 nets rerouted), goals 7 of
  7, setup +26.4 ps and hold +6.0 ps, drop 0.374%, 64.1 mW, coverage 100 and
  100%, mutants 30 of 30 and 18 of 20, faults 3 of 3 (the two broken rules
  and the fingerprint on a moved filler).
* ``windlass_sre-metal``: setup +161.4 ps and hold +12.6 ps, drop 2.47%
  (VSS), 297.6 mW, coverage 98.5 and 99.3%, mutants 29 of 30 and 20 of 20,
  faults 3 of 3, ``levels`` on the slice's and the front end's runs.
* The first whole run of ``windlass_sre-metal`` failed ``levels`` (``no run
  of its own has judged this GDS`` for ``sre_front``), because this clone had
  no run of the front end yet, and its record left out the front end's
  power (257.9 mW). The front end's whole run (SIGNOFF PASS, figures equal
  to the first clone's) and a second whole run of the top followed, and the
  record above is the second's.
* ``sre_front``'s release run is the first clone's: its configuration,
  sources and layout are the same at both commits (the DEF is equal byte
  for byte).
* ``make handoff`` wrote release 1.1's views, its manifest naming commit
  d7e99ea and the slice from ``build/sre_slice-metal`` ("with local
  changes" is the records that the whole runs wrote).
* Own checks on release 1.1 (``make checks-metal``): scan shift through all 12 chains with the
  metal slice's netlist, reset from X on release 1.1's RTL, flat timing in
  both modes with every endpoint constrained (setup +74 ps at SS, hold +7 ps
  at FF), port registers at most 16.7 ps from the mean, summed drop at most
  2.886%, compare-path slack +97.0 / +186.0 / +329.7 ps, all pass, and
  ``make check-fingerprint`` passes at all three levels.

Not run
-------

* The two earlier clones ran ``make signoff``'s configurations in two
  parts, and the release run of ``windlass_sre-metal`` in the second did not
  finish. Both are superseded by the run of commit 6a91d49 above, which ran
  all seven configurations, the checks and release 1.1's release runs end to
  end in one build.
* ``make release-1.0`` was not run again at 6a91d49; its last run is the one
  of commit a622535 above. Release 1.0's configurations, sources and
  scripts have not changed since (later commits only add release 1.1's
  files), its layouts at 6a91d49 match the base-layer fingerprints, and its
  whole runs there recorded the same figures.
