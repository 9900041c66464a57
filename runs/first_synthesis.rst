First synthesis and the queue depth
===================================

We synthesized every level at full size at the slow corner (SS, 0.63 V,
100 C) against 1.25 ns, with LVT and RVT cells, every register kept by name
and only scan-replaceable flip-flops. The slack figures are the synthesis
tool's estimate of the layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan (cells)
     - Synthesized (cells)
     - Flip-flops
     - Slack (ps)
   * - ``sre_slice``, depth 16
     - 20,000
     - 13,166
     - 4,940
     - +7
   * - ``sre_slice``, depth 32
     - 20,000
     - 17,140
     - 6,876
     - +6
   * - ``sre_front``
     - 18,000
     - 3,593
     - 1,157
     - +4
   * - ``windlass_sre`` own logic
     - 12,000
     - 501
     - 149
     - -25 (partitions guessed as black boxes)

The bank queues are what the depth moves: each step of 16 entries adds
1,920 flip-flops and about 750 um2 to a slice. A depth of 32 brings the
slice nearest the plan's 20,000 cells, so we set ``BANK_QUEUE_DEPTH`` to 32
and froze it with the outline. At 32 the 128 staging slots, not the queues,
bound what a slice can hold, so the distributor's slot credit check is the
one that blocks.

The front end and the top stay far below the plan's estimates. The front end
is an input register, a check of eight streams, the FIFO pointers and the
credit counts, so its 3,593 cells are what the function needs; the five
macros take 1,147 of its 1,701 um2. The top's own logic is the restore
controller, the settings crossing and one ring segment (501 cells); the
spine holds no registers. We padded nothing. After placement the engine
has 85,188 cells without tap cells (4 x 19,466 in the slices, 4,126 in the
front end and 3,198 at the top, where 2,700 are repeaters on the
distribution bus and the partition links), and 104,592 with them, against
the plan's 110,000.

The only top-level miss (-25 ps) runs from ``ring_capture`` into a slice pin
whose timing the tool guesses while the partitions are black boxes. Placement
with the partitions' own timing views clears it.
