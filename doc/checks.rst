Project checks
==============

The sign-off command judges each level of Windlass-SRE on its own. A few
properties lie outside it: whether the stitched scan chains really shift,
whether a control output can stay unknown after reset, the SLVT share and
utilization targets, timing across the levels with the partitions flattened
in, and the static drop of top and partition added on one rail. We also
measure the clock insertion delay at each level's port registers and hold
their skew to the bound of the trees, and the setup slack of the slice's
compare paths before and after the serial-arithmetic ECO. We check these with short scripts of our
own. Each runs from make, prints one line for each thing it judges and exits 1
on any failure. A script that cannot run (a
missing or unreadable input, a crash, a line it cannot parse, a time-out)
fails as well.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Inputs
   * - ``check-scan-LEVEL``, ``check-scan``
     - ``checks/scan_chains.py``, ``tests/scan_shift_tb.sv``
     - ``build/LEVEL/place/placed.v``, another stage by ``SCAN_STAGE``
       (``final/final``), or ``SCAN_NETLIST``
   * - ``check-reset-x``
     - ``tests/reset_x_tb.sv``
     - the RTL of ``windlass_sre``, with ``RESET_X_PATCH`` if given
   * - ``check-targets``
     - ``checks/targets.py``
     - ``build/LEVEL/place/placed.def``, or ``TARGETS_DEF_LEVEL``
   * - ``check-flat-timing``
     - ``checks/flat_timing.tcl``
     - ``layout/final.v`` and ``parasitics/SS.spef``, ``FF.spef`` of each
       level under ``SIGNOFF_DIR`` (``build/signoff``)
   * - ``check-port-clocks``
     - ``checks/port_clocks.tcl``
     - as ``check-flat-timing``, or ``PORT_NETLIST_LEVEL`` for one level
   * - ``check-ir-sum``
     - ``checks/ir_sum.py``
     - ``report.json`` of each level under ``SIGNOFF_DIR``
   * - ``check-compare-slack``, ``check-compare-slack-LEVEL``
     - ``checks/compare_slack.tcl``
     - ``build/LEVEL/final/final.v`` and ``final.spef`` of ``sre_slice`` and
       ``sre_slice-eco``, with ``COMPARE_SDC`` if given
   * - ``checks``
     - all of the above
     -
   * - ``checks-1ghz``, ``check-NAME-1ghz``, ``equiv-LEVEL-1ghz``
     - the same scripts, for the 1 GHz grade
     - see *The 1 GHz speed grade* below

Results go to ``build/checks/``. The two simulations take under a minute
together, the targets a few seconds and the flat timing about seven minutes
for each mode on four threads. The port register clocks take under half a
minute for all six sessions, and the compare-path slack about 20 seconds for
each slice.

Scan shift
----------

``scan_chains.py`` reads a placed netlist and follows each chain from
``scan_in[N]`` through buffers and inverters to the SI pin of the next scan
flop, and from its QN onwards, until it reaches ``scan_out[N]``. The chain
length is the number of flops on the way, and the chain inverts when the
flops and the inverters on the way add up to an odd number. A fork, a break,
a loop, a chain ending on another scan output, or a scan flop on no chain
fails the trace. The top's netlist holds the partitions as black boxes, so
their placed netlists are linked under it and each partition chain counts as
one segment of the top chain that passes through it. All twelve chains are
therefore shifted from the top's own ports, and chains 10 and 11 are the top's
own registers.

The simulation runs the netlist with the kit's Verilog cell models, their
specify blocks left out. The LVT and SLVT cells are simulated by the RVT model
of the same function. The clock gate model of the testbench and the register
file models are used as in the bench. Every clock port is driven from one
100 MHz shift clock, ``scan_en`` is 1 and every other input is 0. Each chain
gets a 16-bit LFSR stream of its own. Because every flop starts unknown, the
output must stay unknown for exactly the chain length and then return the
200 bits sent, inverted where the chain inverts.

Results on the current placed netlists:

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
     - Inverters
     - Output
     - Result
   * - ``sre_slice``
     - 0
     - ``clk``
     - 6,835
     - 158
     - inverted
     - pass
   * - 
     - 1
     - ``ring_clk``
     - 41
     - 2
     - inverted
     - pass
   * - ``sre_front``
     - 0
     - ``clk``
     - 1,108
     - 16
     - not inverted
     - pass
   * - 
     - 1
     - ``ring_clk``
     - 49
     - 4
     - inverted
     - pass
   * - ``windlass_sre``
     - 0 to 9
     - both
     - as the partitions
     - as the partitions
     - as the partitions
     - pass
   * - 
     - 10
     - ``clk``
     - 73
     - 0
     - inverted
     - pass
   * - 
     - 11
     - ``ring_clk``
     - 76
     - 0
     - not inverted
     - pass

The inverters are functional ones that the optimizer put between QN and the
next SI, and the simulation agrees with the parity counted from the netlist.
The final netlists of both partitions, with their clock trees and hold
buffers, pass as well (``SCAN_STAGE=final/final``). There chain 0 of the slice
has 166 inverters.

Bad inputs. ``tests/cases/scan_se_low.sed`` ties the SE pin of the first scan
flop in a netlist to 0. The fault ``scan_se_low`` of each partition applies
it to the placed netlist (see `Faults`_). On the front end chain 0 then
fails with 395 outputs known too early and 103 of 200 bits wrong, while
chain 1 passes, and on the slice chain 0 fails with 1,089 known too early::

    SCAN FAIL chain 0: 1108 flops, 395 outputs known too early, 103 of 200 bits wrong, first at edge 1108

A netlist with one SI tied to 0 fails the trace (``chain 0: broken after
u_ingress.beat_seq[5]$_DFF_P_``), and a missing netlist fails before the
simulation.

Reset from unknown state
------------------------

``reset_x_tb`` runs the RTL of ``windlass_sre`` in the four-state simulator
with no initial values, so every register starts unknown. Both resets are
low from the start and each is released after 4 rising edges of its own
clock, the minimum in the Resets section of :doc:`interface`. ``clk`` runs at
1.25 ns (``+period_ns``, set by ``RESET_X_PERIOD_NS``) and ``ring_clk`` at
20 ns, offset so that no edge of one meets an edge of the other. The journal, model memory, clock controller, ring and scan
inputs are held at their idle values (all 0).

From the first falling ``clk`` edge after an edge that saw the core reset,
the bench samples ``jin_ready``, ``frz_req``, ``frz_done``, ``frz_error``,
``mw0_valid`` to ``mw3_valid`` and ``scan_out`` at every falling edge, for 400
cycles after both resets have ended. ``ring_so`` is sampled in the same way
at every falling ``ring_clk`` edge after the ring reset has acted. The run
fails when any sample is unknown, and also when the control outputs are
already known before the first clock edge, which would mean that the
simulator did not start from unknown state.

On the current RTL every output is known in all 464 core samples and 28 ring
samples. Note that the core leaves reset about 4 ns before the first
``ring_clk`` edge, so the core sees an unknown settings toggle from the ring
for a few cycles, and no output becomes unknown from it. The RTL takes the
else branch of an ``if`` on an unknown condition, so this run shows that
every control register is reset and that nothing unknown reaches the outputs
through data paths. It does not show the same for the netlist. In this reset
order the three cycles in which the core ignores the toggle end about one
cycle before the ring reset clears the start bit, so a netlist run would see
an unknown start for that cycle. In silicon both copies of the toggle are
equal then, and no start is taken.

Bad input. ``tests/cases/reset_x_frz_error.patch`` removes the reset of
``frz_error`` in the restore controller. The top's fault
``reset_x_frz_error`` applies it to the RTL, and the run fails::

    RESET X FAIL frz_error unknown in 464 samples, first at 1.250 ns

Targets
-------

``targets.py`` reads the DEF of each level and the kit's LEF sizes. Fill and
decap cells are left out, and taps count towards utilization, as in the
flow's own figures, but not towards the number of cells. The top's partition
instances are blocks and count in neither.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - ``sre_slice``
     - ``sre_front``
     - ``windlass_sre``
     - Whole design
   * - SLVT share of cells
     - at most 32%
     - 1.26% of 19,437
     - 0.78% of 4,126
     - 0% of 2,901
     - 1.19% of 84,775
   * - Utilization
     - 54% slice, 52% front end, within 3 points
     - 53.77%
     - 52.09%
     -
     -

The whole design counts the slice four times. The utilization targets size
the outlines at placement (*RTL freeze* in the plan), so ``make signoff``
reads the placed DEFs: on the layout of commit 68d121d the slice is at
53.76% and the front end at 52.12%, and the SLVT share of the whole design
is 0.45% of 84,812 cells. On the final DEFs of the same commit, which add the
clock trees and the hold repair, the slice is at 57.47% and the front end at
58.23%, both beyond the tolerance, and the SLVT share is 1.51% of 106,153
cells.

Latency and throughput are not judged here, because the sign-off command
turns the bench's ``FIGURE`` lines into ``bench_latency_cycles`` and
``bench_records_per_kcycle`` and its goals check holds them to the locked
bounds (9 cycles against at most 13, and 1,000 against at least 1,000, at the
last run of bench and goals).

Bad inputs. ``tests/cases/targets_all_slvt.sed`` turns every RVT and LVT cell
of a DEF into SLVT. The fault ``targets_all_slvt`` of each partition applies
it to the placed DEF, and the partition then fails at 100% SLVT (the whole
design at 92.22% when it is the slice). The top's fault
``dr08_front_outline`` cuts the front end's placed outline to 120 um high,
and the front end then fails its utilization at 60.98%. A DEF cut off before
its components fails as unreadable.

Flat timing
-----------

``flat_timing.tcl`` runs in OpenROAD's ``sta``, one session for each mode. It
reads the slow and fast Liberty of the kit and the register files, the final
netlist of every level, links ``windlass_sre`` and reads each level's
extracted parasitics, those of the partitions with ``-path`` for each
instance (``u_front``, ``u_slice0`` to ``u_slice3``). The inputs are those of
the sign-off runs by default. With ``FLAT_INPUTS=flow`` they are the final
netlists and the one extraction of the layout flow, which then serves both
corners. The top's constraints (``FLAT_SDC``, a list read in order) are read
with the clocks propagated, and the register files get the same 10% derate
as in the partitions. The log gives the period of ``clk``, and with
``FLAT_CORE_PERIOD_PS`` the function mode fails unless ``clk`` has that
period. Setup and hold
are reported at SS with the slow parasitics and at FF with the fast ones. The
20 worst paths of each check are left in ``build/checks/flat_timing/``.

The kit's clock gates carry a ``when`` condition on one clock arc, and with
``scan_en`` held at 1 the timer then disables the gates' clock arcs, so no
register behind a gate would be timed in the shift mode (39,594 endpoints of
the closed design). Sign-off reads these cells without that condition. The
script therefore reads a copy of the kit's sequential Liberty with the
condition removed, one copy for each mode so that both modes can run at once.

The check fails on any negative slack, an unconstrained endpoint, a corner
with no constrained path, a missing input, and a driver whose net has loads
but no parasitics or parasitics for part of its loads. Drivers of nets without loads (unused carry
outputs and register file read bits) carry no wire and are left out. Note
that in this version of ``sta`` a second ``read_spef -corner`` replaces the
parasitics of that corner (only ``u_slice3`` kept its own), so the partitions
are read into the named set that the top's read created.

On the sign-off inputs of every level (layout of commit 68d121d) it passes
in both modes::

    PASS setup func ss: worst slack +0.051 ns
    PASS hold func ss: worst slack +0.028 ns
    PASS setup func ff: worst slack +0.420 ns
    PASS hold func ff: worst slack +0.010 ns
    PASS parasitics func: 0 drivers without parasitics, 0 only in part

On the layout of commit 3ed5b82 it failed hold by 0.57 ps at FF in both
modes, from ``ring_capture`` into the front end's capture synchroniser,
whose hold the constraints then timed at the launching edge; the top's own
sign-off read that path at +7.6 ps on the front end's view. The constraints
no longer time hold into the synchronisers (see the run record *Whole
sign-off of every level*).

Bad input. We ran the function mode on the final netlists and extraction of
both partitions from the layout flow, with the top's placed netlist and
parasitics for one net of the top. The run took about seven minutes on four
threads and failed on hold and on the top's missing parasitics (counts over
both corners)::

    PASS setup func ss: worst slack +0.049 ns
    FAIL hold func ss: worst slack -0.094 ns
    PASS setup func ff: worst slack +0.423 ns
    FAIL hold func ff: worst slack -0.059 ns
    FAIL parasitics func: 3284 drivers without parasitics, 6012 only in part

These figures mix routed partitions with an unrouted top and are no result.
They show that the partitions' parasitics are taken in whole. The drivers in
the partitions that lack parasitics drive nothing (spare gates, unused carry
outputs and register file bits), and those with parasitics for part of their
loads are exactly the partitions' outputs (280 in each slice and 294 in the
front end), whose wires go on at the top.

Port register clocks
--------------------

Every port budget of a level counts from the mean clock arrival at the
registers of that level (see :doc:`budgets`). A port register whose clock
arrives early or late therefore takes the difference out of its path's share.
``port_clocks.tcl`` measures that difference for the port registers on
``clk``:

* input registers, whose D pin is reached from an input port through
  combinational logic alone,
* output registers, which drive an output port through combinational logic
  alone.

Clock ports, the scan ports and ``scan_en`` are left out, and so is the SI
pin. The ring's registers on ``ring_clk`` are not judged.

The script runs in ``sta``, with one session for each level and corner,
because the latencies of two corners mix when both are loaded in one session.
The six sessions run side by side. Each reads the kit's Liberty of its corner
and the register files' typical view, the level's final netlist, the level's
own constraints in function mode with the tree taken as built and the clocks
propagated, and then the extracted parasitics of that corner. The inputs are
chosen by ``FLAT_INPUTS`` as for the flat timing. ``PORT_NETLIST_LEVEL``
replaces the netlist of one level and ``PORT_LEVELS`` limits the run to some
levels.

The level's mean is given by ``mean_clock_arrival``, which the constraints
load from the sign-off installation. Each register's arrival is taken midway
between early and late, as in that mean. In ``sta``, which has no LEF views,
``mean_clock_arrival`` also counts the read clock pin of each register file,
and that moved the mean by 0.33 ps at most (front end at SS). At the top the
partitions stay black boxes, so that only the top's own 73 registers on
``clk`` make up its mean. The extraction's pins on the partitions' buses then
find no match, and the log holds about 5,900 warnings for those data nets.
With the partitions' timing views read instead, the mean of the top's own
registers at SS was the same.

A port register more than 60 ps from its level's mean at either corner fails
the check. That is the skew bound to which the trees are built (see the Clock
trees section of :doc:`floorplan`). Each failing group lists its five worst
registers. A session also fails on a missing or unreadable input, a level
without port registers on one side, a register without a rising ``clk``
arrival, a crash, or a run longer than ``PORT_WALL_S`` (900 s). Every port
register's arrival and offset are listed in
``build/checks/port_clocks/LEVEL_CORNER.rpt``.

No level had been through sign-off in this build folder when the check was
first run, so the default inputs failed::

    FAIL port clocks sre_front ss: 2 inputs missing, first build/signoff/sre_front/layout/final.v

We ran the check with ``FLAT_INPUTS=flow`` on the final netlists and the one
extraction of the layout flow for each of the three levels, so both corners
use the same parasitics. Every session passed. All times are in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Mean
     - Input registers
     - Min, mean, max
     - Output registers
     - Min, mean, max
     - Farthest
     - Result
   * - ``sre_slice``
     - SS
     - 277.7
     - 306
     - 263.2, 273.6, 285.1
     - 277
     - 273.3, 285.7, 288.2
     - 14.5
     - pass
   * -
     - FF
     - 147.8
     - 306
     - 142.7, 148.2, 154.4
     - 277
     - 146.0, 152.9, 154.6
     - 6.8
     - pass
   * - ``sre_front``
     - SS
     - 165.7
     - 353
     - 153.4, 166.4, 175.4
     - 291
     - 157.0, 173.5, 177.7
     - 12.3
     - pass
   * -
     - FF
     - 87.5
     - 353
     - 79.4, 89.0, 93.8
     - 291
     - 80.9, 90.3, 94.4
     - 8.1
     - pass
   * - ``windlass_sre``
     - SS
     - 438.9
     - 62
     - 437.9, 439.0, 440.2
     - 3
     - 439.3, 439.5, 439.5
     - 1.3
     - pass
   * -
     - FF
     - 230.6
     - 62
     - 229.5, 230.6, 231.6
     - 3
     - 230.7, 230.8, 230.9
     - 1.1
     - pass

The farthest register of any level sits 14.5 ps from its mean, a quarter of
the bound. In both partitions the output registers come about 8 ps after the
mean on average at SS. At the top, 61 of the 62 input registers are reached
from ``rst_n`` (18 of them also from ``frz_ack``), and the last is the first
stage of the ``ring_capture`` synchronizer. The three output registers drive
``frz_req``, ``frz_done`` and ``frz_error``.

Bad input. ``tests/cases/port_clock_root.sed`` moves the clock pin of the
front end's ``jin_ready`` register, which is both an input and an output
register, from its leaf onto the ``clk`` port ahead of the tree. The front
end's fault ``port_clock_root`` applies it to the final netlist of the
layout flow and runs the check with ``FLAT_INPUTS=flow PORT_LEVELS=sre_front``.
Both groups then fail at both corners, with the register 171.2 ps ahead of
the mean at SS and 90.3 ps at FF::

    FAIL port clocks sre_front ss inputs: 353 registers at 7.3 min, 184.1 mean, 194.7 max ps, farthest 171.2 ps from the mean (limit 60)
    FAIL port clocks sre_front ss outputs: 291 registers at 7.3 min, 176.2 mean, 179.9 max ps, farthest 171.2 ps from the mean (limit 60)

A netlist that the reader cannot parse fails with its syntax error, and a
session stopped by the time limit fails as ``no result`` with exit status 124.

Compare-path slack
------------------

The serial-arithmetic ECO lengthens the paths through the slice's three
version compares, and the newest-wins loop figure (paths from
``applied_last``) does not see them. ``compare_slack.tcl`` runs in ``sta``
at SS alone. It reads the kit's slow Liberty, the register files' typical
view, a slice's final netlist, its constraints in function mode with
propagated clocks, and the extraction of the layout flow. It reports the
worst setup slack of three path sets, which are bounded by registers and
macro pins because synthesis keeps no other names:

.. list-table::
   :header-rows: 1

   * - Set
     - From
     - To
   * - stored
     - the table read data (``rdata_out`` of the four
       ``u_shard.g_table[*]`` macros), through the stored compare
     - every end point in the fanout of the read data: the four table write
       enables (``wen_in``) and the 178 registers that ``applied`` feeds
   * - filter
     - ``u_shard.decision_version[*]`` and ``target_version[*]``
     - the same end points
   * - forward
     - ``record_version[*]`` and ``u_shard.decision_version[*]``
     - ``u_shard.newer_than_last``

The read data feeds nothing but the stored compare, so its end points are
exactly the consumers of ``applied``. The filter set also holds the paths
from the decision version through the stored compare, which cannot be told
apart by name. A set fails when its worst slack is below 10 ps, the setup
margin that the slice's repair keeps after global routing
(``route_setup_margin``), so that no compare path rests on less than the
flow aims for. A set without a constrained path fails too. The worst path
of each set is left in ``build/checks/compare_slack/LEVEL.rpt``.

On the closed slice and on the ECO slice (layout of the hold margin of
8 ps) every set passes. All figures are in ps and rest on the register
files' typical-only view.

.. list-table::
   :header-rows: 1

   * - Set
     - ``sre_slice``
     - ``sre_slice-eco``
   * - stored
     - +172.5
     - +97.0
   * - filter
     - +108.1
     - +186.1
   * - forward
     - +228.2
     - +329.7

Bad input. ``tests/cases/compare_slack_period.sdc`` sets the core period to
1,050 ps, read ahead of the slice's constraints as a grade's file is. The
closed slice then fails two sets::

    make check-compare-slack-sre_slice CHECKS_DIR=build/checks/bad \
      COMPARE_SDC="tests/cases/compare_slack_period.sdc constraints/sre_slice.sdc"

    FAIL compare slack sre_slice stored: -27.5 ps (at least +10.0), u_shard.g_table[3].u_table.u_macro to u_queues.g_queue[3].write_pointer[3]$_SDFFE_PP0P_/D
    FAIL compare slack sre_slice filter: -91.9 ps (at least +10.0), u_shard.decision_version[0]$_DFF_P_ to u_shard.g_table[1].u_table.u_macro/wen_in
    PASS compare slack sre_slice forward: +28.2 ps (at least +10.0), u_shard.decision_version[2]$_DFF_P_ to u_shard.newer_than_last$_DFF_P_/D

A missing netlist, extraction or constraints file fails before the timer
runs. This bad input is run by hand and is not yet planted as a fault.

Summed static drop
------------------

The drops of the top and of a partition add for every cell in that partition.
``ir_sum.py`` reads the ``drop/NET`` items of the ir check in each level's
sign-off report and adds, for each rail, the top's worst drop to that of each
partition. The sum must be at most 3% of the supply on every rail (2.5% at the
top plus 0.5% in the partition, as the Power grid section of :doc:`plan`
shares it). A missing report, a report without an ir check, an item without
a measured value or a rail missing at one level fails.

On the sign-off reports of every level (layout of commit 68d121d) it
passes::

    PASS VDD top + sre_slice: 1.622% + 0.341% = 1.963% (13.8 mV, at most 3%)
    PASS VDD top + sre_front: 1.622% + 0.411% = 2.033% (14.3 mV, at most 3%)
    PASS VSS top + sre_slice: 2.469% + 0.375% = 2.844% (19.9 mV, at most 3%)
    PASS VSS top + sre_front: 2.469% + 0.417% = 2.886% (20.2 mV, at most 3%)

Bad input. ``tests/cases/ir_sum_within`` and ``tests/cases/ir_sum_over`` hold
reports with made-up drops. The first passes, and the second fails on VSS,
with the top at 2.4% and the slice at 0.71%. The top's fault
``ir_sum_over`` runs the check on ``ir_sum_within`` with the reports of
``ir_sum_over`` put in its place::

    FAIL VSS top + sre_slice: 2.400% + 0.710% = 3.110% (21.8 mV, at most 3%)

The 1 GHz speed grade
---------------------

Release 2.0 is built under ``build/1ghz`` from its own sources
(``build/1ghz/src``), and its sign-off runs are the configurations
``LEVEL-1ghz``. ``make checks-1ghz`` makes the grade's sources and then runs
every check above on the grade, with results in ``build/checks-1ghz``. Each
check also has a target of its own, named after the closed design's with
``-1ghz`` added (``check-scan-sre_slice-1ghz``,
``check-flat-timing-func-1ghz``). These read the grade's build as it is and
make nothing in it.

.. list-table::
   :header-rows: 1

   * - Check
     - Inputs of the grade
   * - scan shift
     - ``build/1ghz/LEVEL/final/final.v`` (``GRADE_SCAN_STAGE`` names another
       stage), the partitions' netlists linked under the top's
   * - reset from unknown state
     - the RTL of ``designs/windlass_sre-1ghz.json`` at a 1.0 ns ``clk``
   * - targets
     - ``build/1ghz/LEVEL/place/placed.def`` and the grade's partition views
   * - flat timing
     - the ``LEVEL-1ghz`` sign-off runs (``FLAT_INPUTS=flow``: the grade's
       final netlists and extraction), ``constraints/grade-1ghz.sdc`` ahead
       of the top's constraints, with ``clk`` held to 1,000 ps
   * - port register clocks
     - as the flat timing, with the period file ahead of each level's
       constraints
   * - summed drop
     - ``build/signoff/LEVEL-1ghz/report.json``
   * - compare-path slack
     - ``build/1ghz/sre_slice/final/final.v`` and ``final.spef``, with the
       period file ahead of the slice's constraints
   * - equivalence (``equiv-1ghz``, ``equiv-LEVEL-1ghz``)
     - ``build/1ghz/LEVEL/final/final.v`` (or ``NETLIST=``) against the
       grade's RTL, with the hints of the grade's synthesis

The bounds are the closed design's. The period file only sets
``core_period``, and every level's constraints create ``clk`` from it when
they are read. Read after them, it would leave the clock at 1,250 ps with no
error, so the flat timing holds function mode to the grade's period. The
grade's drop is shared as before (2.5% at the top and 0.5% in each
partition), and the sum must stay within 3%.

We ran every target on the grade's first complete layout, with the layout
flow's final netlists and extraction in place of sign-off runs
(``FLAT_INPUTS=flow``), since no sign-off run of the grade had ended. All
passed but the summed drop, which fails because no report exists yet:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass at every level, 2 chains in each partition and 12 at the top
   * - reset from unknown state
     - pass, 480 core and 23 ring samples at 1.0 ns
   * - targets
     - pass, SLVT 4.54% of 19,435 cells in the slice and 4.20% of 84,763 in
       the whole design, utilization 53.71% and 52.28% at placement
   * - flat timing, function mode at 1,000 ps
     - setup +45 ps at SS and +307 ps at FF, hold +24 ps and +7 ps, no
       unconstrained endpoint
   * - flat timing, shift mode
     - setup +485 ps and +750 ps, hold +24 ps and +7 ps
   * - port register clocks
     - farthest register 13.6 ps (slice), 14.9 ps (front end) and 1.4 ps
       (top) from the mean at SS
   * - compare-path slack
     - stored +104.5 ps, filter +172.3 ps, forward +158.8 ps
   * - equivalence
     - every level's final netlist proved equal to the grade's RTL
   * - summed drop
     - fails, no ``windlass_sre-1ghz`` report (made-up reports in
       ``tests/cases/ir_sum_grade`` pass)

Each check was also seen to fail on a bad input, planted in a copy of the
grade's build:

* scan: ``scan_se_low.sed`` gives ``SCAN FAIL chain 0`` on the slice and
  ``SCAN FAIL chain 11`` on the top.
* reset: ``reset_x_frz_error.patch`` on the grade's RTL gives ``RESET X FAIL
  frz_error unknown in 480 samples``.
* targets: ``targets_all_slvt.sed`` gives ``FAIL slvt sre_front 100.00%`` on
  the front end and the same for the slice.
* flat timing: ``flat_gate_clock_off.sed`` on the slice gives ``FAIL
  endpoints func: 17936 unconstrained``. With the period file read after the
  top's constraints (tried on the closed design's netlists), function mode
  fails with ``FAIL period func: clk at 1250 ps (expected 1000)``.
* port register clocks: ``port_clock_root.sed`` on the front end gives
  ``FAIL port clocks sre_front ss inputs``, with the register 164.1 ps from
  the mean.
* compare-path slack: the period file cut to 800 ps fails all three sets
  (stored −95.5 ps).
* summed drop: the slice's report of ``ir_sum_over`` in place of the grade's
  gives ``FAIL VSS top + sre_slice: 2.400% + 0.710% = 3.110%``.
* equivalence: ``eco_old_filter.patch`` on the grade's RTL gives ``FAIL
  equivalence sre_slice-1ghz``.

Faults
------

Every bad input above is also planted as a fault in the sign-off
configuration of the level that the check judges, so the
faults check of every whole run shows the check failing on it. Sign-off runs
each command on a copy of the project and its build, where it must pass, and
again on a copy with the fault planted, where it must fail and print the text
given. A whole run empties its own sign-off folder before the faults check, so
these faults read the placed and final results of the layout flow and the
made-up drop reports, never a sign-off report.

.. list-table::
   :header-rows: 1

   * - Fault
     - Level
     - Planted in
     - Command
     - Must print
   * - ``scan_se_low``
     - ``sre_slice``, ``sre_front``
     - ``place/placed.v``
     - ``make check-scan-LEVEL``
     - ``SCAN FAIL chain 0``
   * - ``targets_all_slvt``
     - ``sre_slice``, ``sre_front``
     - ``place/placed.def``
     - ``make check-targets``
     - ``FAIL slvt LEVEL``
   * - ``port_clock_root``
     - ``sre_front``
     - ``final/final.v``
     - ``make check-port-clocks FLAT_INPUTS=flow PORT_LEVELS=sre_front``
     - ``FAIL port clocks sre_front ss inputs``
   * - ``reset_x_frz_error``
     - ``windlass_sre``
     - the RTL
     - ``make check-reset-x``
     - ``RESET X FAIL frz_error``
   * - ``ir_sum_over``
     - ``windlass_sre``
     - ``tests/cases/ir_sum_within``
     - ``make check-ir-sum SIGNOFF_DIR=tests/cases/ir_sum_within``
     - ``FAIL VSS top + sre_slice``

The flat timing's first bad input above mixes routed partitions with an
unrouted top and stays a run by hand. Its fault, ``flat_gate_clock_off`` in
``windlass_sre-metal``, ties the clock of the slice's decision clock gate to
0 in the layout flow's final slice netlist
(``tests/cases/flat_gate_clock_off.sed``), and ``make check-flat-timing-func
FLAT_INPUTS=flow`` must print ``FAIL endpoints func``. Before the endpoint
check the script passed on that netlist with unchanged figures (run record
*Flat timing against the levels' own figures*).

The top's configuration also holds a fault for every serious finding of
:doc:`design_review`. The RTL findings (DR-01 to DR-05, R2-1 to R2-4) are
patches in ``tests/faults/`` that put the fault back into a copy of the RTL,
and each names the bench run that must fail on it. The three layout findings
are planted in copies of the built layout, because a new layout of the top
for each would take longer than the whole run:

* ``dr06_no_m7_straps`` removes every M7 strap of the top's final DEF with
  its vias (``tests/faults/cut_straps.py``). The grid check then fails
  ``connected/VDD`` and ``connected/VSS`` with 2,000 pins and shapes of each
  net cut off.
* ``dr07_cut_m8_straps`` removes the top's M8 straps over the front end's
  height (121 um to 261 um) with their vias. The ir check then fails at
  18.3% on VDD and 7.68% on VSS, worst in the front end, against 1.62% and
  2.47% on the same layout without the fault. Note that the top's power
  counts each partition with the figure of its own sign-off run on the same
  GDS. Without such runs the partitions count for nothing, and the fault
  still fails on VDD at 5.29%, from the top's own cells beside the front end.
* ``dr08_front_outline`` cuts the front end's placed outline to the first
  estimate's 120 um and fails the utilization of ``check-targets``.

Each level's faults ran with ``signoff run signoff/LEVEL.toml --only faults
-j 4`` on the current build folder:

.. list-table::
   :header-rows: 1

   * - Level
     - Faults
     - Result
     - Time
   * - ``sre_slice``
     - 2
     - all caught
     - 10 s
   * - ``sre_front``
     - 3
     - all caught
     - 27 s
   * - ``windlass_sre``
     - 14
     - all caught
     - 852 s

At the top the DR-07 fault sets the time. It runs the ir check with its
power analysis once on the planted copy and once on a clean copy, 7 minutes
each, so it is listed first to start first. The other thirteen faults ended
within the first 8 minutes, the nine RTL faults at about 80 s each, since
each builds the bench in its own copy. The last whole run of the top took 12
minutes without faults, so we expect about 26 minutes with them. No whole
run has been made with the faults yet.
