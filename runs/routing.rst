Routing of the partitions
=========================

Both partitions are routed on M2 to M6, filled with plain fillers of every
threshold and streamed to GDS. Timing below is our own, on parasitics
extracted with the platform's rules, setup at SS and hold at FF, in the
function mode with ``scan_en`` free and the shift mode's hold on
``ring_capture`` added.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Router violations
     - Detailed route
   * - ``sre_slice``
     - 25,526
     - 56.9 %
     - +4
     - +4
     - 0
     - 20 s
   * - ``sre_front``
     - 7,381
     - 57.6 %
     - +24
     - +8
     - 0
     - 2 s

TNS is 0 at both corners on both levels. Global routing with the stock
adjustment of 0.25 on every layer left the slice at 16 % use on M2, 26 %
on M3, 36 % on M4, 17 % on M5 and 41 % on M6. We kept that adjustment,
since no layer came near its capacity. After the repair's incremental
route one gcell on M6 showed an overflow of 1, which the detailed router
cleared.

Slice timing after extraction
-----------------------------

The first extracted slice missed setup by 4.5 ps on 5 paths, all from
``dist_data`` into the input register through five hold buffers::

    1000.00 1289.31 v input external delay
      41.18 1457.82 v hold4065/Y (BUFx4_ASAP7_75t_R)
      -4.46   slack (VIOLATED)

The split input gate clocks these registers 36 ps before the mean at SS and
35 ps after it at FF, so the same paths need hold buffers at FF and miss
setup at SS. We lowered the slice's hold margin from 10 to 5 ps, which left
room for one buffer fewer, and the repair after global routing now aims for
10 ps of setup slack to cover the step from routing estimates to
extraction.

Findings of the quick sign-off
------------------------------

The first quick sign-off of the routed slice (slack, electrical and clocks)
found two faults that the flow did not see:

* Hold in the shift mode failed by 254 ps at SS from ``ring_capture`` to the
  capture synchronizer. The function mode's hold multicycle on that port
  counts ring_clk periods, so the flow never checked the path at the shift
  mode's edge. The flow then held the path at that edge
  (``flow/lib/shift_hold.tcl``), and hold repair covered it. The
  constraints later made hold into the capture synchronizers untimed in
  both modes, as at every crossing, which outranks that line; it was
  removed at 2f9850d with every layout unchanged (run record
  *Clean-checkout build and sign-off*).
* Nine inputs met logic with no buffer (``ctl_abort``, ``ctl_clear``,
  ``dist_valid``, ``mw_credit``, ``ring_capture`` and four more). The clock
  stage now puts a buffer on every input before the tree is built.

.. list-table::
   :header-rows: 1

   * - Quick sign-off of the slice
     - First routed slice
     - After both fixes
   * - setup, func, SS
     - -2.5 ps, 17 endpoints
     - +15.7 ps
   * - hold, shift, SS
     - -254 ps
     - +11.5 ps
   * - hold, func, FF
     - met
     - +1.6 ps
   * - port buffers
     - 9 inputs without one
     - pass

The remaining items that fail are the rows of the pending list for
``sre_slice`` slack, electrical and clocks, which now pass.

Top
---

The top is placed and its tree built against the routed partitions' views
(setup +106 ps, hold +10 ps on placement estimates), but its global route
overflows once hold is repaired::

    [INFO RSZ-0032] Inserted 2826 hold buffers.
    Total          4547124        272668            6.00%             4 / 16 / 4305
    [ERROR GRT-0232] Routing congestion too high.

Most hold misses are on the model write outputs (``mwN_data``, ``mwN_row``,
``mwN_valid``), whose data leaves the slices' registers earlier at FF than
the mean arrival of the top's own registers, which the top's tree delays to
match the slices' internal latency at SS. Their buffers crowd the 2.16 um
strip between the slice column and the east edge, where the overflow lies.
A bound of 20 ps on the top's tree did not change the count of missing
ends. Without ``repair_design`` on routed estimates (which added 4,779
buffers and first overflowed the spine) the overflow fell from 4,913 to
4,305. The top is not routed, and has no GDS.

Not run
-------

The whole sign-off, drc, lvs, the drop analysis and the equivalence of the
routed netlists were not run at any level.
