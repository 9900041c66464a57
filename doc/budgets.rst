Partition budgets
=================

Each hardened partition is timed alone against input and output delays at its
pins. These notes derive those delays from the top's port budgets and from the
links between the partitions, so that the shares of every path add up to one
cycle. The constraints of each level hold the numbers, and the sign-off
configuration of each partition holds them as its port limits.

Every delay counts from the mean clock arrival at the registers of its level,
with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load, as at the top. Every
``-min`` delay is 0, except on the links between partitions (see Hold budget
of the links) and on the slice's model write outputs (see Hold budget of the
model writes).

Links between partitions
------------------------

Every link is registered at both ends, so a link path is one core cycle of
1,250 ps split three ways:

* the source partition's share S, from its clock to its output pin,
* the top's wire share W, from that pin to the next partition's pin,
* the destination partition's share D, from its input pin to the capturing
  register, setup included.

The source partition then sees an output delay of W + D, and the destination
an input delay of S + W. The 30 ps setup uncertainty lies inside each share,
because every level's constraints carry it.

The plan estimates the front end to slice path at about 550 ps over 180 um of
top wiring. We take about 100 ps at each end (clock to output of a flip-flop
at the slow corner and a port buffer) and about 350 ps for the buffered top
wire. That leaves 700 ps to spare, which we share out as follows:

* each partition gets 275 ps, 2.75 times its estimate, so that the port
  registers need not sit right at the pins,
* the top gets 700 ps, twice its estimate, because the wire lengths are
  estimates until the top is placed, and because the clock skew between the
  partitions' trees falls into the top's share.

The first split gave each partition 250 ps and the top 750 ps. On the routed
slice, the sign-off missed setup on 35 ``dist_data`` inputs by up to 13.6 ps
at SS. The input registers sit behind the split input clock gate, which the
gate's own enable from ``dist_valid`` keeps late at the leaf: their clock came
43 ps ahead of the mean at SS and 35 ps after it at FF, so that hold at FF
needed five buffers on each input, which cost 170 ps at SS. Moving the gates
one stage up the tree to clock the registers earlier broke the enable's
clock-gating setup by 46 ps, since the enable comes from the same port with
the same budget. The routed top meets setup with 166 ps to spare on the
partitions' views, so the top's wire share gives up 50 ps, 25 ps to each
end.

The control (``ctl_*``) and status (``st_*``) links between the top's
controller and the partitions use the same split, with the top's own register
as the source or the destination.

Hold budget of the links
------------------------

With a ``-min`` of 0 at both ends of a link, the destination must hold its
inputs against data that may change at its own mean clock arrival, while the
source's flip-flop and port buffer take 30 ps or more at FF before its pin
moves. On the routed slice that cost each distribution input five hold
buffers (about 50 ps at FF and 170 ps at SS) in its 275 ps setup share, and
sign-off still missed setup by 2.8 ps on one input. The hold share is
therefore split like the setup share: the source holds each link output
20 ps past its mean clock arrival (``-min -20``), and the destination counts
on 20 ps at each link input (``-min 20``). The top's wire adds to it and
takes nothing from it. This covers ``dist_*``, ``cr_*``, ``ctl_*`` and
``st_*`` at both partitions; ``ctl_*`` comes from the top's own registers,
which the top times with the partitions' views.

Top ports passing through
-------------------------

Where a top port leads straight to a partition, the outside world takes the
top's port budget as its share, and the top adds its wire:

* ``jin_*`` lies on the west edge beside the front end. The top budget is
  500 ps and the wire 100 ps, so the front end sees 600 ps in and out.
* ``mwN_*`` lies on the east edge, where every slice meets the edge. The top
  budget is 625 ps and the wire 100 ps, so the slice sees 725 ps.
* ``rst_n`` and the scan ports reach all five partitions from the west and
  south edges, over up to the die's height of about 420 um. The top budget is
  500 ps and the wire 250 ps, so each partition sees 750 ps in function mode.
* ``frz_*`` ends in the top's own controller and has no partition share.

The control ring
----------------

The ring runs on its own 20 ns clock from ``ring_si`` through the four slices,
the controller and the front end to ``ring_so``. Slice 0 takes ``ring_si``
from the top's port and the other partitions from the segment before them, so
one input delay must serve both. We give a partition's ``ring_so`` the same
8 ns that the top allows an outside source, 2 ns for the top's wire, and the
remaining 10 ns to the destination:

* the partitions see 10 ns on their ring inputs and 12 ns on ``ring_so``,
* at the top, an input takes 8 + 2 ns of its 10 ns, and ``ring_so`` leaves the
  front end within 8 ns and the top within 10 ns, against the 12 ns allowed.

``ring_capture`` also enters each level's capture synchroniser on ``clk``.
That path is held to nine core cycles (11.25 ns) from the ``ring_clk`` edge,
which covers the 10 ns at a partition's pin and leaves one core cycle inside.
At the top the same nine cycles cover the 8 ns outside, the wire and the
partition's cycle. Its hold into the synchroniser is not timed, in either
mode, as at every crossing: ``ring_capture`` is asynchronous to ``clk``. A
hold check at the launching edge, which the constraints once made, failed
flat timing by 0.57 ps at the front end's synchroniser while the top's own
run on the front end's view read +7.6 ps.

Shift mode
----------

In shift mode both clocks run at 10 ns and the top allows 4 ns at every port.
With S = 4 ns, W = 1 ns and D = 5 ns, every partition input sees 5 ns and
every partition output 6 ns.

Hold budget of the model writes
-------------------------------

The model write outputs (``mw_valid``, ``mw_data``, ``mw_row``,
``mw_bank``) run from the slice's registers to the top's east edge with no
register between, and the top times their hold against its own reference
register. The top sees this data earlier than the slice's own check does:

* its registers sit about 32 ps after the slices' mean at FF on routing
  estimates, since one stage of its tree is 30 to 60 ps and the balance
  after the tree is built can come no closer,
* the slice's view gives the early clock-to-output arc with no credit for
  the clock path that the slice's own check shares (about 9 ps, with the
  view's arc about 6 ps below the slice's path).

On the top's first global route with the balanced tree, the worst output
(``mw1_data[146]``) met hold by 3.6 ps at the top and by 44.3 ps in the
slice, a gap of 41 ps. The top repairs hold to a margin of 10 ps and allows
5 ps for the step from routing estimates to extraction, while the slice
repairs to 10 ps, so the slice must hold these outputs 41 + 10 + 5 - 10 = 46
ps after its mean clock arrival. We take 55 ps, which also covered the
earlier hold margin of 5 ps in the slice, as ``-min -55`` on the
outputs in function and shift mode. The slice then buffers them inside its
own area, where there is room, and not in the 2.16 um strip between the
slice column and the top's east edge.

Budget table
------------

All times are in ps, in function mode unless marked.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 10 16 16

   * - Link
     - Clock
     - S
     - W
     - D
     - Input delay
     - Output delay
   * - ``dist_*`` (front end to slice)
     - ``clk``
     - 275
     - 700
     - 275
     - 975
     - 975
   * - ``cr_*`` (slice to front end)
     - ``clk``
     - 275
     - 700
     - 275
     - 975
     - 975
   * - ``ctl_*`` (top to partitions)
     - ``clk``
     - 275
     - 700
     - 275
     - 975
     -
   * - ``st_*`` (partitions to top)
     - ``clk``
     - 275
     - 700
     - 275
     -
     - 975
   * - ``jin_*`` (port to front end)
     - ``clk``
     - 500
     - 100
     - 650
     - 600
     - 600
   * - ``mw_*`` (slice to port)
     - ``clk``
     - 525
     - 100
     - 625
     - 725
     - 725
   * - ``rst_n``, ``scan_*``
     - ``clk``
     - 500
     - 250
     - 500
     - 750
     - 750
   * - ``ring_*``
     - ``ring_clk``
     - 8,000
     - 2,000
     - 10,000
     - 10,000
     - 12,000
   * - every port, shift mode
     - both
     - 4,000
     - 1,000
     - 5,000
     - 5,000
     - 6,000

For ``jin_*``, ``mw_*``, ``rst_n`` and the scan ports, S or D on the outside
of the top is the top's own port budget, and the partition keeps the rest of
the cycle.

The 1 GHz speed grade
---------------------

Release 2.0 runs the same design at 1,000 ps. Each end of a path keeps the
same absolute time as at 1,250 ps, so the grade's split is made from what
release 1.1's routed layouts use, not from the early estimates. The grade
keeps every cycle count, so no register stage can be added on a link.

Measured shares
~~~~~~~~~~~~~~~

We measured every link on release 1.1's layouts at SS: each partition alone
with its own extraction and 800 MHz constraints, and the top with the
partitions' SS views and its own extraction (``runs/link_budgets_1ghz.rst``).
A partition's share is the cycle less its port delay and its slack, so it
includes the 30 ps setup uncertainty. The top's share W is its path from the
launching pin or register to the receiving one, plus the offset between the
two ends' mean clock arrivals. Where the top's own controller or settings
register is an end, its share is listed as S or D. The worst figure of each
share is taken, even where they lie on different pins. All times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 14

   * - Link
     - S
     - W
     - D
     - Sum
     - Longest (um)
   * - ``dist_valid``
     - 195.6
     - 140.1
     - 249.5
     - 585.2
     - 167
   * - ``dist_data``
     - 203.5
     - 331.1
     - 215.6
     - 750.2
     - 198
   * - ``dist_hdr``
     - 217.0
     - 298.7
     - 185.2
     - 700.9
     - 171
   * - ``cr_*``
     - 185.9
     - 139.3
     - 153.3
     - 478.5
     - 203
   * - ``ctl_*`` to the slices
     - 148.7
     - 342.0
     - 195.9
     - 686.6
     - 193
   * - ``st_*`` from the slices
     - 168.1
     - 173.4
     - 59.3
     - 400.7
     - 173
   * - ``jin_valid``
     - 400
     - 40.7
     - 528.3
     - 969.0
     - 2
   * - ``jin_data``, ``jin_hdr``
     - 400
     - 126.8
     - 454.7
     - 981.5
     - 2
   * - ``mwN_*`` writes
     - 347.9
     - 91.7
     - 500
     - 939.6
     - 2
   * - ``mwN_credit``
     - 500
     - 128.8
     - 228.8
     - 857.6
     - 2
   * - ``rst_n``
     - 400
     - 263.2
     - 250.1
     - 913.3
     - 279
   * - ``scan_out``, chain 0
     - 201.2
     - 257.7
     - 400
     - 858.9
     - 312

The slice's ``dist_valid`` end (249.5 ps, into the input clock gate) and the
front end's ``dist_*`` end (217.0 ps at ``dist_hdr[1]``) agree with the
plan's 249 and 213 ps. The ``ctl_*`` and ``st_*`` figures to slice 0 are
below those to slices 3 and 2, because the routed top places the controller's
and the settings' registers in the spine beside the north end of the front
end (y from 240 to 280 um), not in the north strip. The longest of those
links is 193 um. The top's longer links are buffered broadcast nets and take
about 1.7 to 1.8 ps/um. Almost all of the top's time on ``jin_*`` and
``mwN_credit`` is hold buffering, since their wires are 2 um long.

Split at 1,000 ps
~~~~~~~~~~~~~~~~~

The constraints keep release 1.1's derivation and take the period as its one
input (``constraints/grade-1ghz.sdc``): each end of a link keeps 275 ps and
the top's wire the rest, and a port that passes through the top gets the
top's budget, 40% or 50% of the period, plus the top's wire. At 1,000 ps
that gives the following delays at the partitions' pins.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 14 14

   * - Link
     - S
     - W
     - D
     - Input delay
     - Output delay
   * - ``dist_*``, ``cr_*``, ``ctl_*``, ``st_*``
     - 275
     - 450
     - 275
     - 725
     - 725
   * - ``jin_*``
     - 400
     - 100
     - 500
     - 500
     - 500
   * - ``mw_*``
     - 400
     - 100
     - 500
     - 600
     - 600
   * - ``rst_n``, ``scan_*``
     - 400
     - 250
     - 350
     - 650
     - 650
   * - ``ring_*``
     - 8,000
     - 2,000
     - 10,000
     - 10,000
     - 12,000

Every link between partitions fits with room. The worst top share is
342.0 ps against 450, and the tightest end is the slice's ``dist_valid``
input, with 25.5 ps, as at 800 MHz. Its share is not widened, because most
of it is the input clock gate's early clock.

Against release 1.1's layouts the pass-through ports would miss in five
places:

* ``jin_valid``: the front end needs 528.3 ps from its pin to
  ``u_ingress.jin_ready`` and gets 500.
* ``jin_data`` and ``jin_hdr``: the top takes 126.8 ps against 100.
* ``mwN_credit``: the top takes 128.8 ps against 100.
* ``rst_n``: the top takes 263.2 ps against 250.
* ``scan_out`` of chain 0: the top takes 257.7 ps against 250.

Those shares are what each level took under the 800 MHz budgets, which left
it no reason to do better. The grade's layouts are repaired against the
1,000 ps delays and meet them at every level (``runs/grade_1ghz.rst``), so
the derivation stands. Had a level missed, the split would have moved toward
the measured shares, for example 450 ps at the front end's ``jin_valid``
input and 700 ps at the reset and scan ports, which the cycle allows. The
hold shares, the shift mode and the model writes' hold are those of release
1.1. The ``ring_capture`` path is held to 11 core cycles (11 ns), which
covers the 10 ns at a partition's pin.

A link that cannot fit gets a duplicate of its source or destination
register near its far end, which keeps the cycle count. None needs one. The
``ctl_*`` links were the ones to watch: with the controller in the north
strip, slice 0's ``ctl_*`` pins would lie about 320 um away, and at
1.8 ps/um the top's wire would take about 580 ps, which with the controller
register's own 149 ps is about 730 ps against the 725 ps input delay. The
grade's top places the controller's registers in the spine, as release 1.1's
does, and its controller-to-partition paths meet with 333.9 ps to spare.

Measuring the links
~~~~~~~~~~~~~~~~~~~

``checks/link_budgets.tcl`` takes the final layouts in ``build/`` and writes
``runs/link_budgets_1ghz.rst``. It times each partition alone and then the
top, in three sessions of about four minutes in all. It is run from the
repository's root:

.. code-block:: sh

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -exit checks/link_budgets.tcl

It reads the same files as the layout flow's final stage, with one
extraction. Sign-off's own extractions were not used, so its slack can
differ from these figures by a few ps. Fourteen ``jin_hdr`` pins (63 to 50)
have no timed path, because the front end ignores the header's reserved
bits.
