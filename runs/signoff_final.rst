Whole sign-off of every level
=============================

The first whole sign-off of the routed top, and the runs that brought both
partitions to SIGNOFF PASS. Each run read the layout that the flow built at
the commit named.

Partitions: drop, then setup on the distribution inputs
-------------------------------------------------------

With seven M5 straps over each register file (commit 4c8422d), the static
drop fell from 0.842% (slice) and 1.20% (front end) to 0.375% and 0.417%,
within the partition share of 0.5%. The slice's first whole run on that
layout then failed only on setup::

    FAIL  slack        35 of 36 items passed, 91 s
            fail setup/func/SS: -0.002756 ns (at least 0), dist_data[170] to record_data[170]$_DFF_P_/D; 1 of 14918 endpoints miss, by 0.002756 ns in all

Diagnosis. The distribution inputs meet their registers behind the split
input clock gate. With a hold budget of 0 at the slice's pins, every input
needed five hold buffers at FF (about 50 ps there, 170 ps at SS) inside the
275 ps setup share. Moving the gate one stage up the tree was tried in a
scratch build and broke the gate enable's clock-gating setup by 46 ps, since
the enable comes from ``dist_valid`` with the same budget.

Fix. A hold budget on every link: the source holds its outputs 20 ps past
its mean clock arrival, and the destination counts on 20 ps (*Hold budget of
the links* in the partition budgets). Sign-off then read the slice's hold at
these inputs 6 ps worse than the flow, so its hold margin went from 7 to
12 ps. At commit 3ed5b82::

    SIGNOFF PASS sre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS sre_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sre_slice``
     - ``sre_front``
   * - setup slack, SS (ns)
     - +0.0328
     - +0.0521
   * - hold slack, FF (ns)
     - +0.0040
     - +0.0094
   * - static drop
     - 0.375%
     - 0.417%
   * - power (mW)
     - 64.1
     - 39.7
   * - placed cells
     - 23,811
     - 6,654
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
   * - mutants caught (all / control)
     - 100% / 90%
     - 93% / 95%

Top: first whole run
--------------------

The first whole run of the routed top (before commit 4c8422d) failed on
four real items besides pending rows that no longer applied:

* ``structure``: the 14 reserved header bits listed as unread inputs are
  read by the front end, which the top holds as a block, so the list matched
  nothing. It was taken out of the top's configuration.
* ``electrical``: 534 model write outputs met the slices' pins with no
  buffer. The top now buffers its outputs as well as its inputs.
* ``ir``: 4.37% on VDD and 3.84% on VSS at the slices, against 2.5%. M8 and
  M9 straps of 1.6 um every 21.6 um were too thin; they are now 2 um (the
  widest the grid allows) every 10.8 um, and each bump is taken as nine
  points across its strap.
* ``drc``: 18,386 V6 spacing markers in the via stacks from the M2 rails to
  the M7 straps. That connection now has a cut pitch of 0.078 um.

Top: the drop, then SIGNOFF PASS
--------------------------------

On the layout of commit 3ed5b82 the top's whole run failed only on the
drop::

    FAIL  ir           1 of 2 items passed, 422 s
            fail drop/VSS: 3.079 % (at most 2.5), 21.6 mV at u_slice0 (114.966, 50.64)

VDD read 1.47%. The bump plan put a bump on every fourth M9 strap, every
43.2 um, with VSS half a pitch away; that gave VDD 40 bumps and VSS only 36,
since VSS lost a column and a row at the die's edges. A plan of every third
strap (32.4 um) and every 42 um gives each net 60 bumps. The next run, on the
same layout::

    PASS  ir           2 of 2 items passed, 430 s
    PASS  drc          3 of 3 items passed, 766 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS windlass_sre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +162.4 ps at SS and hold +7.6 ps at FF (``ring_capture`` into
the front end), a drop of 1.62% on VDD and 2.47% on VSS, 297.6 mW, 98.5% of
lines and 99.3% of branches covered and 90% and 100% of the mutants caught.

Project checks on the same inputs
---------------------------------

* ``check-scan`` on the final netlists: every chain of every level shifts 200
  bits out as sent (12 chains at the top, 6,835 flops in each slice's core
  chain).
* ``check-reset-x``: no control output unknown after reset.
* ``check-targets`` on the placed DEFs: SLVT 0.45% of the whole design,
  utilization 53.76% (slice) and 52.12% (front end).
* ``check-port-clocks``: every port register within 15.7 ps of its level's
  mean arrival.
* ``check-ir-sum``: at most 2.886% (VSS, top and front end), against 3%.
* ``check-flat-timing``: setup clean, hold fails by 0.57 ps at FF in both
  modes, on one path::

      Startpoint: ring_capture (input port clocked by ring_clk)
      Endpoint: u_front/u_snapshot.u_capture_sync.meta$_DFF_P_
               -0.57   slack (VIOLATED)

  The constraints time the hold of ``ring_capture`` into each capture
  synchroniser at the launching edge (``set_multicycle_path 8 -hold
  -end``). The top's own run, on the front end's view, reads the same path
  at +7.6 ps; flat, with the front end's clock tree and wires read from its
  own extraction, the path is 8 ps worse. The next run removed the miss
  (below).


Hold of ring_capture not timed
------------------------------

``ring_capture`` is asynchronous to ``clk`` and reaches each level's core
only through a two-flop synchroniser, so its hold into the synchroniser is
now not timed (``set_false_path -hold``), in both modes, as at every other
crossing; the nine-cycle setup bound stays. Every level was laid out again
(commit 68d121d: placement unchanged, hold repair no longer buffers that
input) and signed off again::

    SIGNOFF PASS sre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS sre_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS windlass_sre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sre_slice``
     - ``sre_front``
     - ``windlass_sre``
   * - setup slack, SS (ns)
     - +0.0302
     - +0.0513
     - +0.1526
   * - hold slack, FF (ns)
     - +0.0020
     - +0.0097
     - +0.0152
   * - static drop, worst rail
     - 0.375%
     - 0.417%
     - 2.469%
   * - power (mW)
     - 64.1
     - 39.7
     - 297.7

Flat timing on the same inputs passes in both modes::

    PASS setup func ss: worst slack +0.051 ns
    PASS hold func ss: worst slack +0.028 ns
    PASS setup func ff: worst slack +0.420 ns
    PASS hold func ff: worst slack +0.010 ns
    PASS hold shift ff: worst slack +0.010 ns

The other project checks pass on the same inputs: every scan chain of the
final netlists shifts, no control output is unknown after reset, SLVT is
0.45% of the placed design, every port register lies within 17.7 ps of its
level's mean arrival, and the summed drop is at most 2.886% (VSS, top and
front end).

The slice's hold slack of 2.0 ps is the thinnest figure of the three levels
(the distribution inputs, whose margin is 12 ps in the flow).
