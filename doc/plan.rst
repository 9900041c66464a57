Windlass-SRE design plan
========================

Windlass-SRE is the snapshot restore engine of the emulation chip. One engine
serves one HBM3 pseudo-channel that is reserved for checkpoints: at 32 bytes a
cycle and 800 MHz it takes the channel's 25.6 GB/s. While the emulated clocks
are frozen it merges a base image with delta journal records, keeps the newest
version of each 32-byte page that is not beyond the chosen checkpoint, and
writes the winning pages to model memory. The ports, the ring registers and
the behaviour seen from outside are in :doc:`interface`. This page is the
implementation's plan: partitions, pipeline, clocking, budgets, floorplan and
power.

The kit is ASAP7, the slow corner SS at 0.63 V and 100 C.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``windlass_sre``
     - top
     - restore controller, settings crossing, controller ring segment, spine
   * - ``sre_front``
     - ``u_front``
     - ingress check, 64-entry FIFO (five 64x64 macros), credit distributor,
       front-end ring segment
   * - ``sre_slice``
     - ``u_slice0`` to ``u_slice3``
     - page-version table shard (four 128x64 macros), staging buffer (four
       128x64 macros), bank queues, write scheduler, slice ring segment

Slice N owns the pages with page[1:0] = N and drives model port N.

Pipeline
--------

Latency is counted from the edge at which a beat is accepted to the edge at
which its write is sampled valid at the model port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - 1
     - front end
     - input register at the west edge; order check follows
   * - 2
     - front end
     - FIFO write (page records that passed)
   * - 3
     - front end
     - FIFO read address taken by the macros
   * - 4
     - front end
     - distributor decision and credit check; ``dist_*`` output register
   * - 5
     - slice
     - input register at the west edge
   * - 6
     - slice
     - staging write into a free slot; table read address taken
   * - 7
     - slice
     - filter and newest-wins decision; table write; bank queue push
   * - 8
     - slice
     - scheduler pick; staging read address taken
   * - 9
     - slice
     - output register at the east edge; ``mw_valid`` at the port

That is 9 cycles with an empty FIFO, against the bound of 13. There is no
register stage in the top's spine.

Front end
~~~~~~~~~

The input register takes every accepted beat. In the following cycle the
order check compares ``seq`` with the stream's expected number and decides
whether the beat is forwarded, dropped or marks an end (table in
:doc:`interface`). Only page records that pass are written into the FIFO, at
the write pointer, with the data in four 64x64 macros and the page and
version in the fifth.

``jin_ready`` is a register. Its next value is computed from the raw
``jin_hdr`` of a beat being accepted, so that it falls in the cycle after the
last enabled end record is accepted. It also falls when fewer than 4 FIFO
entries are free, counting the beats in the input register and the check
stage.

The distributor holds, for each slice, a slot credit count (128 after reset)
and a bank credit count for each of the eight banks (``BANK_QUEUE_DEPTH``
after reset). The FIFO head is read one cycle ahead. A record is sent only
when its slice's slot credit and its bank's credit are both above zero. The
read address presented at each edge is the next entry when the head is sent
and the same entry otherwise, so that a blocked head is read again. The
slice never stalls, and a record that is sent always finds a staging slot and
a place in its bank queue.

A credit return from a slice (``cr_drop_*`` or ``cr_write_*``) gives back one
slot credit and one credit of the named bank. Each slice returns at most one
drop and one write a cycle, so up to two slot credits and two bank credits.

Slice
~~~~~

The shard keeps 2,048 versions (page[12:2]) in four 128x64 macros, four
16-bit lanes a word, with a write mask per lane. The valid bits are 2,048
flip-flops, cleared in one cycle by ``ctl_clear``.

The table index is page[12:2]: the macro is index[3:2], the word index[10:4]
and the lane index[1:0].

* Edge 6: the record's data is written into the free slot that was chosen in
  the cycle before, the table read address is taken, the valid bit is read
  from the array, and the record moves to the decision stage. The same-page
  compare with the record ahead and its version compare are made here and
  registered.
* Decision stage: the version is compared by ``sre_version_compare``
  instances against the target (filter) and the stored version, and the
  registered compare against the record that held the decision stage in the
  cycle before (forward) is selected if that record applied to the same page.
  A 2:1 select and the write enable are all that lie on the one-cycle loop.
* Edge 7: an applied record writes its version through its lane's mask, and
  its (slot, row) is pushed into its bank queue. A dropped record's slot and
  credits are released.
* The valid bit of an applied record is set at edge 8, from the registered
  decision. The record two behind reads the array at that same edge, so a
  bypass gives it the bit being set. The record one behind is covered by the
  forward.

A read of a table word that is written at the same edge returns unknown data
in the written lane. That lane belongs to the page that was just applied, so
a record reading it takes the forward instead.

Free staging slots are kept in a 128-bit map. The slot for the next arrival
is picked from the map one cycle ahead, with the slot being written at that
same edge taken out, so that two records in consecutive cycles never share a
slot. A slot is freed in the cycle in which its credit return is registered,
so the distributor cannot send into a slot that is still marked busy.
``ctl_clear`` wins over a valid-bit set at the same edge.

Each bank has a queue of ``BANK_QUEUE_DEPTH`` entries of (slot, row). The
write scheduler picks, round robin, a bank whose queue is not empty and that
was not written in either of the last two cycles, if the model credit count is
above zero. The picked slot's address is taken by the staging macros at edge
8, and data, row and bank are registered at the east edge at edge 9. One page
always uses one bank queue, so writes to one page leave in order.

``ctl_abort`` stops new picks and empties the queues at up to one entry a
cycle, and drops every record that reaches the decision stage. Each released
record returns its credits. A queued record that is emptied this way was
counted as applied and is counted as filtered too.

The model credit count falls at the pick, one edge before ``mw_valid``, and
``st_credits_home`` and the ring's ``credits`` field show that count.

Top
~~~

The restore controller runs the sequence of :doc:`interface`. It takes its
settings from the controller ring segment through one toggle synchronizer, so
that every partition sees the same settings, and drives the partitions with
``ctl_*``. It ends a restore on the front end's ``st_*`` (all ends seen, input
register and FIFO empty, every slot and bank credit home) and every slice's
``st_credits_home``.

Status reaches the controller over registered links, so after it changes
``ctl_clear`` or ``ctl_abort`` it ignores ``st_*`` for 5 cycles, one more
than the round trip through its own output register, the partition's input
register, the partition's state and status registers and its own input
register. Without that, a second restore could end on the first one's
status (found by the message model). Within a restore the end is safe
because a write lowers its slice's model credit count at the pick, before
its slot credit is returned, and the top sees the credit count fall no later
than it sees the slot credit come home.

Partition links
---------------

Every link is registered at both ends. A slice's ports are listed once; the
top connects ``dist_valid[N]`` and the ``cr_*`` bits of slice N to
``u_sliceN``.

``sre_front``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock and reset
   * - ``jin_valid``, ``jin_data[255:0]``, ``jin_hdr[63:0]``
     - in
     - journal, from the top's ports
   * - ``jin_ready``
     - out
     - to the top's port
   * - ``dist_valid[3:0]``
     - out
     - one-hot, record for slice N
   * - ``dist_data[255:0]``
     - out
     - page contents
   * - ``dist_hdr[26:0]``
     - out
     - {version[15:0], page[12:2]}; page[1:0] is given by ``dist_valid``
   * - ``cr_drop_valid[3:0]``, ``cr_drop_bank[11:0]``
     - in
     - slice N dropped a record of bank ``cr_drop_bank[3N+2:3N]``
   * - ``cr_write_valid[3:0]``, ``cr_write_bank[11:0]``
     - in
     - slice N released a record of that bank (written or discarded)
   * - ``ctl_clear``
     - in
     - one-cycle pulse: clear stream state, counters and flags
   * - ``ctl_run``
     - in
     - beats may be accepted
   * - ``ctl_abort``
     - in
     - discard the input register and the FIFO, send nothing
   * - ``ctl_stream_enable[7:0]``
     - in
     - stream enable mask of the running restore
   * - ``st_ends_done``
     - out
     - every enabled stream has delivered its end record
   * - ``st_idle``
     - out
     - input register, check stage and FIFO empty; every credit home
   * - ``st_stream_error``
     - out
     - some stream was flagged in this restore
   * - ``ring_clk``, ``ring_rst_n``, ``ring_capture``, ``ring_shift``,
       ``ring_si``
     - in
     - control ring (the partitions' segments hold no settings, so they
       need no ``ring_update``)
   * - ``ring_so``
     - out
     - control ring
   * - ``scan_en``, ``scan_in[1:0]``
     - in
     - chain 0 on ``clk``, chain 1 on ``ring_clk``
   * - ``scan_out[1:0]``
     - out
     - chain outputs

``sre_slice``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock and reset
   * - ``dist_valid``, ``dist_data[255:0]``, ``dist_hdr[26:0]``
     - in
     - record for this slice
   * - ``cr_drop_valid``, ``cr_drop_bank[2:0]``
     - out
     - a record was dropped at the decision or discarded before it
   * - ``cr_write_valid``, ``cr_write_bank[2:0]``
     - out
     - a queued record left (written, or discarded by an abort)
   * - ``mw_valid``, ``mw_data[255:0]``, ``mw_row[7:0]``, ``mw_bank[2:0]``
     - out
     - model write, to the top's ``mwN_*``
   * - ``mw_credit``
     - in
     - from the top's ``mwN_credit``
   * - ``ctl_clear``
     - in
     - one-cycle pulse: clear valid array, decision stage and counters
   * - ``ctl_abort``
     - in
     - stop picks, discard queued and arriving records
   * - ``ctl_target_version[15:0]``
     - in
     - filter bound of the running restore
   * - ``st_credits_home``
     - out
     - the model credit count is 8
   * - ring and scan ports
     - 
     - as in ``sre_front``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Function mode
     - Shift mode
   * - ``clk``
     - port
     - 1.25 ns
     - 10 ns
   * - ``ring_clk``
     - port, asynchronous to ``clk``
     - 20 ns
     - 10 ns

Each level registers ``rst_n`` and ``ring_rst_n`` once before fan-out. The
flip-flops that drive ports which must be quiet in reset (``jin_ready``,
``mw_valid``, ``frz_*``) and the input register also read the raw reset, so
that they fall at the first edge at which the reset is sampled.

Settings cross from ``ring_clk`` to ``clk`` once, in the top: the controller
segment's update register holds the settings and a toggle that flips at each
update. A ring reset clears the toggle, and the core may then see an update
of the default image, which starts and aborts nothing. The core's copy of
the settings follows updates only while no restore runs. The toggle passes through ``sre_sync`` (two
flip-flops), and a change loads the held settings into the core (a qualified
crossing). During a core reset and for 3 cycles from its last edge, the
core's copy of the toggle follows the synchronized toggle, so that an update
made before or during the reset is discarded once it has passed the
synchronizer, and one made after the reset is taken.

Status crosses the other way through a snapshot register in each level's core
logic, loaded when the synchronized ``ring_capture`` rises. The ring shift
register captures the snapshot at the next ``ring_clk`` edge with
``ring_capture`` high, which comes 20 ns after the edge that raised it.

Synchronizers, clock gates and macros stand behind wrappers:
``sre_sync``, ``sre_clock_gate`` (ICG cell, SE from ``scan_en``),
``sre_regfile_128x64`` and ``sre_regfile_64x64``.

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Scan flip-flops
replace every flip-flop, and each chain stays within one clock domain.

Top scan chains:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Chain
   * - 1:0
     - ``u_front`` chains 0 and 1
   * - 3:2, 5:4, 7:6, 9:8
     - ``u_slice0`` to ``u_slice3`` chains 0 and 1
   * - 11:10
     - the top's own ``clk`` and ``ring_clk`` registers

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Wrapper
   * - FIFO data and header
     - ``fakeregfile_64x64``
     - 5
     - ``sre_regfile_64x64``
   * - Page-version table
     - ``fakeregfile_128x64``
     - 4 a slice
     - ``sre_regfile_128x64``
   * - Staging buffer
     - ``fakeregfile_128x64``
     - 4 a slice
     - ``sre_regfile_128x64``

Both macros have separate read and write clocks, both on ``clk``. A read
takes its address at the edge with ``ren_in`` high and holds its data until
the next read. A write takes address, data and a mask of 64 bits at the edge
with ``wen_in`` high. A read at the same edge as a write to the same word
returns the old contents in bits that are not written and unknown data in
bits that are. The kit gives a typical view only, so timing on the macros
carries a 10% derate and every figure that rests on it is an estimate.

Sizes
-----

The first synthesis corrected the plan's estimates. We set
``BANK_QUEUE_DEPTH`` to 32, which brings the slice nearest its estimate, and
froze it with the outline (see the run record of the first synthesis). The
table counts standard cells without fillers and macros, from the layout of
the run *final, port references per corner, whole sign-off* in the run
table. Tap cells are
counted apart because they follow the outline's rows, not the logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesis (depth 32)
     - Placed, without taps
     - Placed, with taps
     - Final, without taps
     - Final, with taps
     - Macros
   * - ``sre_slice`` (x4)
     - 20,000
     - 17,497
     - 19,548
     - 22,147
     - 23,528
     - 26,127
     - 8 ``fakeregfile_128x64``
   * - ``sre_front``
     - 18,000
     - 3,592
     - 4,151
     - 5,191
     - 6,536
     - 7,576
     - 5 ``fakeregfile_64x64``
   * - ``windlass_sre`` own
     - 12,000
     - 501
     - 2,489
     - 10,457
     - 4,377
     - 12,345
     - none
   * - whole design
     - about 110,000
     - 74,081
     - 84,832
     - 104,236
     - 105,025
     - 124,429
     - 37

Each slice is dominated by its bank queues (8 x 32 entries of slot and row,
3,840 flip-flops) and its valid array (2,048 flip-flops), and comes out near
its estimate. The front end and the top need far less logic than estimated,
and nothing was cut from their function:

* The front end's FIFO keeps its records in the five register files, so its
  logic is the input register, the order check with eight stream states, the
  FIFO pointers and the distributor's credit counts (1,157 flip-flops).
* The top has no register stage in its spine, since the link budgets close
  across the channel without one. Its own logic is the restore controller,
  the settings and one ring segment (149 flip-flops). Its placed cells are
  mostly port and repair buffers on the long wires between partitions, and
  its tap cells cover the whole die outside the partitions.

The whole design has about 105,000 cells without taps at the final stage,
near the estimate of 110,000, because the buffers, the clock trees and the
hold repair make up what the front end and the top lack in logic.

Floorplan
---------

The outlines, the macro and pin placement and the grid are derived in
:doc:`floorplan`. In short, the slice is 134.0 x 84.2 um at 54%, the front end
25.7 x 140.4 um at 52% (set by its column of five macros), and the die
184.0 x 420.1 um, with the slices in one column on the east edge below the
40 x 40 um keep-out, the front end on the west edge level with the column's
middle, and the restore controller in the north strip.

Power
-----

The partitions' grid has M1 and M2 rails and M5 and M6 straps, with their
supply pins on M6. The top lays vertical M7 straps over every partition and
over its own rows, so that every M6 strap of every slice instance is crossed,
and M8 and M9 straps above them. Only M8 and M9 cross the keep-out.

The static drop limit of 3% of the supply on each rail is shared as 2.5% at
the top and 0.5% in each partition, because the drops of the levels add and
a partition's own drop is small. Each register-file macro is taken at 3 mW.
The top is fed at bump pads on M9, each taken as several points across its
pad, at a pitch that the first power analysis sets.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Reason
   * - Newest-wins loop setup slack at SS
     - at least 100 ps
     - room for the modulo-65,536 compare of the later ECO
   * - Partition link split
     - 275 / 700 / 275 ps (1 GHz grade: 275 / 450 / 275 ps)
     - derived in :doc:`budgets`
   * - Typical-only macro derate
     - 10%
     - the register files have no slow or fast view
   * - Utilization tolerance at placement
     - 3 points
     - taps, repair and the clock tree add area after sizing

RTL freeze
----------

The RTL, ``BANK_QUEUE_DEPTH`` (32) and the outline of every partition are
fixed from here. The RTL has not changed since the first full-size
synthesis. A later change to any of them needs a reason from a report, a
review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Die and core (um)
     - Utilization at placement (target)
     - Utilization at the final stage
   * - ``sre_slice``
     - 134.028 x 84.24, core equal to die
     - 53.76% (54%)
     - 57.32% (57.40% after the ECO)
   * - ``sre_front``
     - 25.65 x 140.4, core equal to die
     - 52.12% (52%)
     - 58.00%
   * - ``windlass_sre``
     - 184.032 x 420.12, core equal to die
     - 63.70% (partitions as blocks)
     - 63.91%

Utilization counts cells, taps and macros over the core. The figures come
from the run *final, port references per corner, whole sign-off* in the
run table;
the clock trees and hold repair add the difference between the two columns.

The 1 GHz speed grade
---------------------

The chip's next version pairs each engine with an HBM3E pseudo-channel of
32 GB/s, so the engine must take one 32-byte record a cycle at 1.0 GHz.
Release 2.0 is that speed grade: release 1.1's function, testbench and
outlines, with every level synthesized and laid out again at a 1.0 ns clock.
It is a new tape-out of all layers. Release 1.1 stays buildable and signed
off beside it.

Targets
~~~~~~~

* ``clk`` at 1.0 ns at SS (0.63 V, 100 C), with a setup uncertainty of
  30 ps, a hold uncertainty of 8 ps and 5% OCV, in both modes at SS and FF.
  Shift stays at 100 MHz and ``ring_clk`` at 50 MHz.
* The top's port budgets keep their share of the period: ``jin_*`` 400 ps,
  ``mwN_*`` 500 ps, ``frz_*`` 360 ps, other core ports 400 ps, the ring
  8 ns and every port in shift mode 4 ns, against the mean clock arrival.
* Every cycle count of release 1.1 stays: latency 9 cycles (the bound is 13),
  one record a cycle with pages spread uniformly, the abort window and the
  credit and status timing.
* The model memory returns each credit within 24 cycles of the 1 GHz clock
  (24 ns). The chip takes this on (:doc:`integration`).
* SLVT at most 32% of cells. Static drop at most 3% per rail, 2.5% at the
  top and 0.5% in each partition, with each register file at 3.75 mW.
* Outlines, the top's pin sides and its pin order are release 1.1's. A
  partition's pins may move where a path report calls for it.

Closing the period
~~~~~~~~~~~~~~~~~~

No register stage is added, because the testbench checks every cycle count.
About 140 to 180 ps must come out of the slice's ports, its decision to
queue-pointer path, the stored compare and the front end's FIFO read. We
take it in this order, judging each step at placement:

#. Cells. Synthesis maps the critical logic to LVT and SLVT (release 1.1's
   slice logic is 97% RVT), with the SLVT share measured at every placement.
#. Clocks. Useful skew where a path report shows room on the other side of a
   register, with the skew written down and the port registers kept within
   the budgets' reach of the mean arrival.
#. RTL, only where cells and clocks cannot close a placed path, and only by
   changes that keep every port's behaviour in every cycle: logic moved
   across existing registers, one-hot or precomputed encodings, duplicated
   registers. The newest-wins loop stays one cycle with only the select and
   the write enable on it.

Links between the levels get 1,000 ps, split from what release 1.1's routed
layouts use. :doc:`budgets` gives the measured shares and the split. A link
that cannot fit gets a duplicate of its source or destination register near
its far end, which keeps the cycle count. The ``ring_capture`` multicycle
becomes 11 cycles, and every exception that counts core cycles follows from
the period.

Power rises by about 25% with the clock, so the grids are strengthened
where the 800 MHz drop maps peak before the first 1 GHz analysis: bump pitch
and M8 and M9 straps over the front end, and M5 and M6 straps in both
partitions. M8 and M9 already carry the widest straps that the grid allows,
so the top's M7 straps, which feed the partitions' M6 pins, went to half
their pitch instead. Spare cells, inverters included, are placed at every level and
spread by region, for later metal-only changes.

Sign-off names the grade's levels ``sre_slice-1ghz``, ``sre_front-1ghz``
and ``windlass_sre-1ghz``, each with its own limits, design file, build
folder and make targets, and with release 1.1's twelve bench runs.
