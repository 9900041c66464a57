The 1 GHz grade: first pass to closure
======================================

Release 2.0 is release 1.1's RTL, unchanged, synthesized and laid out again
at every level with a 1.0 ns core clock (``make layout-1ghz``, build folder
``build/1ghz``). The constraints take the period from
``constraints/grade-1ghz.sdc`` and derive every budget from it. The grade's
settings differ from release 1.1's only in the spares (by region at every
level) and the power grid (see *Power grid* below).

The first pass was laid out just before commit 77414b7 from the same
settings (that commit only moved the spare mix into ``flow/grade-1ghz.tcl``).
The layout figures below are those of commit c7a26c9, after the slice's fix
in *The slew miss*: a clean checkout of c7a26c9 laid the grade out in
6 minutes 43 seconds, and its synthesized netlists and final DEFs equal the
main build folder's byte for byte.

First synthesis and placement
-----------------------------

Synthesis maps the slice at 1.0 ns to almost the same netlist as at
1.25 ns, nearly all RVT, and its estimate meets with a few ps to spare. The
Vt choice then falls to the layout's repair, which swaps LVT and SLVT
cells onto the failing cones. A second synthesis with SLVT allowed (not
kept) gave 276 SLVT cells and a 6 ps estimate, against 4 ps without it.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis cells (registers)
     - LVT / RVT / SLVT after synthesis
     - Estimate (ps)
     - Placed cells
     - SLVT placed
     - Setup WNS placed (ns)
   * - ``sre_slice``
     - 17,534 (6,876)
     - 744 / 16,790 / 0
     - +4
     - 22,068
     - 4.43%
     - +0.057
   * - ``sre_front``
     - 3,739 (1,157)
     - 369 / 3,370 / 0
     - 0
     - 5,377
     - 0.45%
     - +0.051
   * - ``windlass_sre``
     - 498 (149)
     - all RVT
     - -22 (``ring_capture`` into a slice's black box)
     - 10,654
     - 0.01%
     - +0.117

The first placement of the slice had a power grid of 2.7 um straps without
the denser register-file straps. Its worst paths were the stored compare's
input (``record_index`` to ``u_shard.stored_valid``, +56.7 ps) and the bank
queues' write pointers into the staging free list (+64.9 ps). The top's
synthesis estimate misses on ``ring_capture`` into a slice's pin, which it
times with the partitions as black boxes; placement with the partitions'
views meets that path by 10.9 ns.

Cells, clocks and RTL
---------------------

The cells closed every level in the first full pass, so no useful skew was
set and no RTL change was made. The grade has no patch of its own
(``eco/1ghz`` is empty), and its RTL is release 1.1's.

Worst setup slack by class at SS, from each level's final netlist and the
flow's extraction at commit c7a26c9 (``checks/path_classes.tcl``, run as
below), against release 1.1 at 1.25 ns. Release 1.1's top is the closed top with the closed
slice's views, which equal the metal slice's abstract.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Release 1.1, 1.25 ns (ps)
     - Grade, 1.0 ns (ps)
   * - ``sre_slice``
     - register-file reads
     - +97.0
     - +103.3
   * - ``sre_slice``
     - decision to bank-queue write pointer
     - +68.0
     - +42.6
   * - ``sre_slice``
     - bank-queue write pointer to the free list
     - +223.0
     - +111.2
   * - ``sre_slice``
     - into the decision (stored, filter, forward)
     - +169.3
     - +100.2
   * - ``sre_slice``
     - model write port
     - +177.6
     - +58.5
   * - ``sre_slice``
     - inputs (``dist_valid``)
     - +24.9
     - +33.3
   * - ``sre_front``
     - FIFO read
     - +105.3
     - +51.1
   * - ``sre_front``
     - journal ports (``jin_valid`` to ``jin_ready``)
     - +121.7
     - +47.2
   * - ``sre_front``
     - outputs (``dist_*``)
     - +58.0
     - +50.0
   * - ``windlass_sre``
     - journal ports
     - +158.6
     - +90.0
   * - ``windlass_sre``
     - model write ports
     - +216.1
     - +101.6
   * - ``windlass_sre``
     - front end to slices
     - +548.2
     - +329.7
   * - ``windlass_sre``
     - controller to partitions
     - +603.7
     - +304.5

.. code-block:: sh

   CLASS_LEVEL=sre_slice CLASS_DEF=build/1ghz/sre_slice/final/final.def \
     CLASS_SPEF=build/1ghz/sre_slice/final/final.spef CLASS_SDC=build/1ghz/constraints/sre_slice.sdc \
     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -exit checks/path_classes.tcl

At the top ``CLASS_VIEWS`` names the partitions' build folders. The slice's
``dist_valid`` input stays its tightest end. Release 1.1's worst input path
ended at the input clock gate's enable, the grade's ends at
``record_valid``.

Layout
------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Cells
     - Utilization
     - SLVT
     - Setup WNS SS (ns)
     - Hold WNS FF (ns)
   * - ``sre_slice``
     - global route
     - 26,158
     - 57.19%
     - 3.32%
     - +0.020
     - +0.009
   * - ``sre_slice``
     - final
     - 26,158
     - 57.19%
     - 3.32%
     - +0.023
     - +0.007
   * - ``sre_front``
     - global route
     - 7,700
     - 57.94%
     - 0.51%
     - +0.022
     - +0.011
   * - ``sre_front``
     - final
     - 7,700
     - 57.94%
     - 0.51%
     - +0.024
     - +0.011
   * - ``windlass_sre``
     - global route
     - 11,915
     - 63.87%
     - 0.08%
     - +0.046
     - +0.013
   * - ``windlass_sre``
     - final
     - 11,915
     - 63.87%
     - 0.08%
     - +0.059
     - +0.011

Detailed routing ended with no violation at every level. The top's global
route ends with 6 tracks of overflow on 6 edges (release 1.1's top: 2), which
detailed routing cleared.

The slew miss
-------------

The first whole sign-off run of the grade's slice failed one check,
``electrical``::

    fail slew/func/SS: 1 pins over; worst hold6578/Y 0.3837 ns (at most 0.32)

Hold repair at global route had put a ``BUFx2`` (``hold6578``) on a net that
drives ten ``wmask_in`` pins of one table register file, after the design
repair that keeps slews in bounds. The flow's final report listed it
(386.6 ps against 320), and nothing in the flow stopped on it. The grade's
slice now runs the design repair again after hold repair
(``repair_design_after_hold`` in its grade settings), which resized one cell
and added one buffer. ``signoff run --only electrical,slack`` on the new
slice passed both (13 of 13 and 36 of 36 items). The front end's and the
first top's electrical checks passed, so their settings did not change. The slice's new views made the top's layout run again, and the
figures above are from that run.

Power grid
----------

The grids were made stronger before the first analysis at 1 GHz, where
release 1.1's drop peaked:

* In both partitions the M5 and M6 straps stand at 2.7 um instead of 5.4 um,
  and each register file gets twelve M5 straps at 0.54 um instead of seven
  at 0.81 um. The front end's drop peaked at its FIFO register files and
  the slice's among the shard's valid array.
* At the top the M7 straps stand at 5.4 um instead of 10.8 um, so twice as
  many cross each partition's M6 pins, and the bump plan
  (``signoff/windlass_sre-1ghz.bumps.toml``) adds a row of bumps between
  the rows over the front end (x 0 to 60 um, y 120 to 300 um): 68 VDD and
  64 VSS bumps against 60 and 60.

Static drop at sign-off, the worst of each level and rail:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1, 800 MHz
     - Grade, 1 GHz
   * - ``sre_front``
     - 0.417% (VSS, ``u_fifo.g_data[1]`` register file at (4.18, 42))
     - 0.305% (VSS, ``u_fifo.g_data[2]`` register file at (4.18, 70.08))
   * - ``sre_slice``
     - 0.374% (VSS, at (61.9, 31.9) beside the shard's valid array)
     - 0.248% (VDD, at (62.7, 32.1), a clock buffer of the register files)
   * - ``windlass_sre``
     - 2.47% (VSS, at slice 2's supply pins (114.97, 240.72))
     - 1.38% (VDD, at slice 0's supply pins (114.97, 51.02)), 1.11% on VSS

Release 1.1's partition figures are from ``signoff run --only ir`` on the
current build of ``sre_front`` and ``sre_slice-metal``, the top's from the
whole run of ``windlass_sre`` in the clean checkout of 7f9947a (release
1.1's top is the closed top). The grade's are from the whole runs of the
clean checkout of c7a26c9.

The top's peak lies at the slices' M6 supply pins on the west edge of the
slice column, not over the front end, where the drop was about half the peak.
The M7 straps feed those pins, so halving their pitch did most of the work.
The top's VSS drop in tiles of 46 by 70 um (``checks/drop_map.py RUN VSS
--tiles 4x6``), in percent, north at the top:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 0 to 46, 800 MHz
     - x 46 to 92
     - x 92 to 138
     - x 138 to 184
     - x 0 to 46, 1 GHz
     - x 46 to 92
     - x 92 to 138
     - x 138 to 184
   * - 350
     - 0.101
     - 0.126
     - 0.390
     - 0.250
     - 0.305
     - 0.305
     - 0.412
     - 0.580
   * - 280
     - 0.279
     - 0.296
     - 2.330
     - 0.317
     - 0.341
     - 0.341
     - 1.014
     - 0.624
   * - 210
     - 1.085
     - 0.444
     - 2.468
     - 0.493
     - 0.736
     - 0.410
     - 1.113
     - 0.759
   * - 140
     - 1.239
     - 0.381
     - 2.347
     - 0.411
     - 0.755
     - 0.375
     - 1.053
     - 0.679
   * - 70
     - 1.021
     - 0.383
     - 0.761
     - 0.398
     - 0.717
     - 0.439
     - 0.717
     - 0.671
   * - 0
     - 0.175
     - 0.359
     - 2.362
     - 0.442
     - 0.338
     - 0.415
     - 1.006
     - 0.623

The front end sits in the west column between y 140 and 280 um, where VSS
fell from 1.24% to 0.76% with the added bumps and M7 straps. The summed drop of the top
and a partition is at most 1.668% (VDD, top and front end) against 3%
(``make checks-1ghz``).

Sign-off
--------

Whole runs with ``--record`` in the clean checkout of c7a26c9, one after
another with 8 jobs, then ``make checks-1ghz`` on their reports:

.. code-block:: text

   SIGNOFF PASS sre_slice-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS slvt whole design 4.20% of 84804 cells (at most 32%)
   flat timing func: 7 passed, 0 failed
   flat timing shift: 6 passed, 0 failed
   summed drop: 4 passed, 0 failed
   compare slack sre_slice: 3 passed, 0 failed
   PASS equivalence sre_slice-1ghz
   PASS equivalence sre_front-1ghz
   PASS equivalence windlass_sre-1ghz

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sre_slice-1ghz``
     - ``sre_front-1ghz``
     - ``windlass_sre-1ghz``
   * - setup / hold slack (ps)
     - +33.6 / +7.3
     - +50.0 / +10.2
     - +93.8 / +11.8
   * - worst setup path
     - ``dist_valid`` to ``record_valid``
     - ``jin_valid`` to ``u_ingress.jin_ready``
     - ``jin_valid`` to ``u_front/jin_valid``
   * - power at the workload (mW)
     - 79.7
     - 49.2
     - 369.9
   * - static drop
     - 0.248%
     - 0.305%
     - 1.38%
   * - lines / branches covered
     - 100 / 100%
     - 100 / 100%
     - 97.7 / 98.6%
   * - mutants caught (all, control)
     - 30/30, 18/20
     - 29/30, 19/20
     - 29/30, 20/20
   * - faults caught
     - 3 of 3
     - 3 of 3
     - 4 of 4
   * - minutes for the run
     - 28
     - 15
     - 60

The locked bench passes its twelve runs at 1.0 ns on the grade's RTL and, in
``gatesim``, on its netlists (latency 9 cycles, 1000 records per 1000
cycles). The survivors are those that the README lists for release 1.1,
since the RTL is the same: the table read enable stuck high (slice control,
and the top's one survivor), the distributor's output gate forced on and
the idle without its bank credits (front end). The front end's ``jin_valid`` to ``jin_ready`` path, which
the plan expected to be thin at the top (about +11 ps by estimate), meets
with 52.3 ps inside the front end and 93.8 ps at the top.

``make release-2.0`` in the same checkout then gave SIGNOFF PASS at the
three levels (30, 30 and 31 checks passed, every recorded figure compared),
and the grade's core-period sweep passed 180 of 180 runs.

What was not run or is left open:

* No useful skew and no RTL patch were tried, because none was needed.
* At the time, the ten configurations had not run in one ``make signoff``
  from one clean checkout. They have since, in a clone of aa258e9, all at
  SIGNOFF PASS with the recorded figures unchanged (``runs/clean_build.rst``,
  *All ten configurations in one make signoff*).
* The grade's configurations do not plant the power-intent faults.

The front end's least period in its view
----------------------------------------

The grade's top reads the front end's ``clk`` pin with a least period of
999.996 ps, 4 fs under its period. The front end's slow-corner view was
written again in sessions of its own from the main build's final database
(its DEF equals the clean checkouts'), one constraint changed each time,
and the timer's least period was read from the same session setup:

.. code-block:: text

   view written with                              clk least period   ring_clk
   the view's constraints as built                999.99603 ps       607.45 ps
   no ring_capture multicycle                     999.99603          607.45
   no ring port delays and no multicycle          999.99603          607.45
   no clock-to-ring maximum delay                 999.99603          607.45
   no port delays at all                          999.99603          607.45
   no clock uncertainty                           999.99603          577.45
   no derates                                     999.99603          577.81
   no output loads                                999.99603          607.45
   no link outputs / no link inputs / no journal  999.99603          607.45
   ring clock at 20.5 ns / at 19 ns               999.99603          607.45
   clk and ring_clk asynchronous                  999.99603          607.45
   core period 1.1 ns                             1099.99561         607.45

   timer's least period of clk, same layout and constraints:
     between registers 955.40 ps, with port paths 974.20 ps,
     port delays scaled with the period 955.49 ps (setup fails first at
     a FIFO register file's read address)

The ring clock's least period moves with its uncertainty and derates as
expected; the core clock's stays at 0.999996 of the period at which the
view is written, whatever is removed. For comparison, the grade's slice view
gives 992.26 ps against the timer's 979.96 ps with port paths, and the
closed front end's view 1211.03 ps against 1203.38 ps: there the view tracks
the timer. So the 4 fs at the top is not a timing margin of the front end,
whose own setup slack at sign-off is +50.0 ps; the cause inside the view
writer was not found. The front end has 14 clock gates and no latch.
