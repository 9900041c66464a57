Clock trees of the partitions
=============================

The tree of each partition is built on M5 wire values with a BUFx12f root,
BUFx4 and BUFx8 leaves of at most 24 sinks and a skew bound of 60 ps. The
first trees of the slice left one setup miss, at the enable of the input
register's clock gate, and clocked the register files apart from the flops.

Input gate
----------

``u_input_gate.u_icg`` takes its enable straight from ``dist_valid``, whose
input delay counts from the mean clock arrival at the registers. The gate
itself sees the clock near the root, ahead of its 283 registers by the depth
of its own subtree, and that time comes off the port budget::

     80.12   u_input_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    -73.37   library setup time
    -98.54   slack (VIOLATED)

We split the gate into copies that each drive one cluster of 24 registers,
grouped by place, so that the tree below each copy is one cell deep. The
copies are ICGx2 in SLVT, whose enable setup at SS is about 35 to 48 ps
against 58 to 73 ps in RVT. The front end's input gate is split the same
way, since its registers came out 40 ps behind the mean and cost over 2,000
hold buffers.

.. list-table::
   :header-rows: 1

   * - Tree of the slice
     - Latency (ps)
     - Setup WNS after repair (ps)
     - Hold buffers
   * - first run, register files on the tree, no skew bound
     - 268 to 296
     - -46
     - 1,774
   * - register files off the tree, bound 30 ps
     - 324 to 352
     - -106
     - 2,701
   * - bound 60 ps
     - 281 to 306
     - -98
     - 2,741
   * - input gate split into 12 RVT copies
     - 270 to 300
     - -19
     - 3,035
   * - copies in SLVT
     - 272 to 306
     - +2
     - 2,813

The bound of 30 ps made the tree deeper, and the tree builder itself
asked for about 70 ps. We keep 60 ps, under the port skew limit of 62.5 ps
(5 % of 1.25 ns).

Register file clocks
--------------------

Taken off before the tree and hung straight on the nearest leaf net, the
register files were clocked 410 to 427 ps after the edge, against a register
mean near 290 ps, because those leaves ran far to reach the files' pin
edges. Each file now gets a BUFx4 of its own beside the nearest leaf, driven
from the same branch as that leaf, so that it is clocked with the registers
around it. The files no longer appear in the skew report.

Checks
------

The clock stage now fails when a clock port drives more than one clock pin
without a tree, when a net of the ``scan_en`` tree drives more than 24 pins,
when an SE pin is reached through an odd number of inverters, or when not
every SE pin is reached. Run on the placed slice, with no tree yet::

    FAIL clock tree: port clk drives 2684 clock pins with no tree between
    FAIL clock tree: port ring_clk drives 41 clock pins with no tree between

In the clock stage it first caught a net of 35 ``scan_en`` loads, left by
the setup repair's buffer removal. The stage now sets the fanout bound
again and runs ``repair_design`` before the timing repair.
