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
rises at the edge after the one that samples ``mw_credit`` high;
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

Both macros have separate read and write clocks, both on ``clk`` (gated by
the ports' enables in release 2.1). A read takes its address at the edge
with ``ren_in`` high and holds its data until the next read. A write takes
address, data and a mask of 64 bits at the edge with ``wen_in`` high. A read
at the same edge as a write to the same word returns the old contents in
bits that are not written and unknown data in bits that are. The kit gives a
typical view only, so timing on the macros carries a 10% derate and every
figure that rests on it is an estimate.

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
a partition's own drop is small. The top is fed at bump pads on M9, each
taken as several points across its pad, at a pitch that the first power
analysis sets.

For power and drop, sign-off counts each register-file macro at its own
Liberty power plus the specification's 3 mW, not at 3 mW alone. The stand-in
Liberty charges 1.345 pJ on every edge of ``rclk`` and of ``wclk`` with no
enable condition, and up to release 2.0 both clocks run in every cycle. At
800 MHz each macro is therefore counted at about 7.4 mW: about 4.3 mW of
clock-pin energy, 0.13 mW of leakage and the added 3 mW. Power and drop are
pessimistic against the specification's assumption, which is safe for the
drop. In the whole sign-off runs of a clean checkout of commit aa258e9 (TT,
the whole ``test=workload`` run, function mode) the slice draws 64.12 mW, of
which 59.50 mW is in its eight register files, 2.44 mW in registers, 1.69 mW
in the clock tree and 0.49 mW in combinational cells. The front end draws
39.67 mW, 37.26 mW of it in its five register files, and the top 297.6 mW.
Release 2.0's split is under *The 1 GHz speed grade*.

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
  top and 0.5% in each partition, with 3.75 mW (the specification's 3 mW
  scaled by the access rate) added to each register file's own Liberty
  power.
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

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

At 1 GHz the Liberty's clock-pin energy comes to 5.38 mW a register file and
its leakage to 0.13 mW, so with the added 3.75 mW sign-off counts each
register file at about 9.3 mW. The table splits release 2.0's power by
group, from sign-off's ``power`` check in the whole sign-off runs of a clean
checkout of commit aa258e9 (TT, the whole ``test=workload`` run of 32,896.5
ns, function mode). The macro, sequential, clock-tree and combinational
groups add up to the total. At the top the macro group holds the partitions,
each counted at its own run's figure. Internal, switching and leakage power
split the same total another way, but leave out the figure added to each
register file and, at the top, the partitions.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``sre_slice-1ghz``
     - ``sre_front-1ghz``
     - ``windlass_sre-1ghz``
   * - total
     - 79.75
     - 49.17
     - 369.9
   * - macro (register files, or partitions at the top)
     - 74.11
     - 46.40
     - 368.16
   * - sequential
     - 3.02
     - 1.28
     - 0.09
   * - clock tree
     - 2.05
     - 0.66
     - 0.13
   * - combinational
     - 0.57
     - 0.82
     - 1.57
   * - internal
     - 46.85
     - 28.66
     - 0.53
   * - switching
     - 1.85
     - 1.11
     - 1.26
   * - leakage
     - 1.04
     - 0.65
     - 0.0008

Release 2.1: power recovery on the 1 GHz grade
----------------------------------------------

In release 2.0 the register files take 74.11 of the slice's 79.75 mW and
46.40 of the front end's 49.17 mW at the workload, and more than half of
that is clock-pin energy charged in every cycle, while most ports act in a
small share of the cycles. Release 2.1 gates each register file's read and
write clocks with its own port's enables. Its RTL is release 2.0's with one
patch, ``eco/1ghz-lp/register_file_clock_gates.patch``, which ``make
sources-1ghz-lp`` applies to a copy of the sources in ``build/1ghz-lp/src``
after release 1.1's three (the grade has none of its own). The patch touches
``rtl/`` and the internal checks alone. Every port's behaviour in every
cycle and every cycle count stay as in release 2.0, so release 1.1's locked
bench runs unchanged.

Every level is laid out again (``make layout-1ghz-lp``, ``build/1ghz-lp``)
on release 2.0's outlines, pins, floorplan, grids, budgets and spares, with
the clock tree built again. It is a new base-layer tape-out, and every
other target of release 2.0 holds. Release 2.0 stays buildable and signed
off beside it.

Port clock gates
~~~~~~~~~~~~~~~~

Each register-file wrapper (``sre_regfile_128x64``, ``sre_regfile_64x64``)
holds two clock gates, ``u_read_gate`` on ``rclk`` and ``u_write_gate`` on
``wclk``. Each is an ``sre_clock_gate`` (an ICGx1 in the RTL, SE from
``scan_en``) with an enable input of its own, ``read_clock_enable`` or
``write_clock_enable``. The macro still sees its own ``ren_in`` and
``wen_in``, so a gate may open on a wider condition than its port's
enable, never on a narrower one. Every macro clock pin has a gate of its
own and no gate is shared: 16 in each slice (four table files and four
staging files, two gates each) and 10 in the front end (five FIFO files),
74 in all.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 25 25

   * - Gate
     - Instances
     - Count
     - Gate enable
     - Port enable
   * - table read
     - ``u_shard.g_table[P].u_table.u_read_gate``
     - 4 a slice
     - ``record_valid && record_index[3:2] == P``
     - the same
   * - table write
     - ``u_shard.g_table[P].u_table.u_write_gate``
     - 4 a slice
     - ``decision_valid && decision_index[3:2] == P``
     - ``applied && decision_index[3:2] == P``
   * - staging read
     - ``u_staging.g_buffer[K].u_buffer.u_read_gate``
     - 4 a slice
     - the scheduler's pick
     - the same
   * - staging write
     - ``u_staging.g_buffer[K].u_buffer.u_write_gate``
     - 4 a slice
     - ``record_valid``
     - the same
   * - FIFO read
     - ``u_fifo.g_data[L].u_data.u_read_gate``,
       ``u_fifo.u_header.u_read_gate``
     - 5
     - ``!abort && head_occupied``
     - ``!abort && (pop ? following_occupied : head_occupied)``
   * - FIFO write
     - ``u_fifo.g_data[L].u_data.u_write_gate``,
       ``u_fifo.u_header.u_write_gate``
     - 5
     - the FIFO's ``write_enable``
     - the same

Two gates open on an earlier superset of their port's enable. The table's
write enable comes from the newest-wins decision, which is on the one-cycle
loop. Its gate opens whenever the decision stage holds a record of that
table, applied or dropped, so the loop keeps only the select and the write
enable and gains no gate setup. The FIFO's read enable depends on the pop,
which is known late in the cycle. A pop implies an occupied head, so the
gate opens on an occupied head outside an abort, and the pop stays off its
enable.

Clock tree
~~~~~~~~~~

Up to release 2.0 the clock stage (``flow/lib/clock_tree.tcl``) takes every
register file's ``rclk`` and ``wclk`` off the tree before the tree is
built, and hangs each on a buffer of its own beside the nearest leaf.
Behind a gate, that step would find the gate's output net, which drives no
register, and stop ("no leaf ... drives a register"). In release 2.1 the
step moves to the gates:

* Before the tree is built, each port gate's CLK pin is taken off, and the
  gate takes the stronger master that the level's release 2.1 settings
  name (``regfile_gate_master``).
* After the tree is built, each gate is placed where release 2.0 put the
  register file's own buffer, beside the nearest leaf and on the same
  branch, so each macro pin keeps release 2.0's arrival. The stage writes
  one line for each gate (``clock tree: GATE (MASTER) on NET beside
  LEAF``).
* Each macro clock pin stays on its own gate, so a read clock and a write
  clock are never joined. The stage stops if a gate drives more than one
  pin.

Gate master and budgets
~~~~~~~~~~~~~~~~~~~~~~~

The RTL's ICGx1 into a register-file clock pin (about 28 fF) takes about
201 ps with 399 ps of slew at SS, beyond the 320 ps slew limit, and repair
does not resize clock gates. The partitions' release 2.1 settings
(``flow/sre_slice/grade-1ghz-lp.tcl``, ``flow/sre_front/grade-1ghz-lp.tcl``)
therefore name ``ICGx4_ASAP7_75t_L``, which the clock stage swaps in.

Every gate enable is timed against its gate's clock, which arrives earlier
than the macro pin's, with an enable setup of 42 to 69 ps at SS. An enable
that misses takes an exact earlier superset, as the FIFO's read gate does.
Read data now launch from the gated clock, so the register-file reads are
a watched path class: +103.3 ps in release 2.0's slice and +51.1 ps on its
front end's FIFO read (run record *The 1 GHz grade: first pass to
closure*, section *Cells, clocks and RTL*). The holds at the register
files' inputs move with the gates' place in the tree.

Checks
~~~~~~

The internal power-intent checks gain two rows for each gate
(:doc:`interface`, *Power intent*). A gate may open only at an edge before
which its condition holds ("opened without its load condition"), and it
must open at every edge before which its macro port's enable holds ("port
enabled at an edge at which its clock gate stayed closed"). The checks
file is shared with the bench targets of the closed design and releases
1.0 to 2.0, whose register-file clocks run in every cycle, so the rows go
into release 2.1's copy through its patch. ``make bench-1ghz-lp`` runs
release 1.1's twelve runs on release 2.1's sources at 1.0 ns with them. The
scan side of a gate needs no row, because the flow's tree checks fail on
any SE pin that ``scan_en`` does not reach.

Release 2.1's configurations plant these faults, each of which was seen to
fail the merge run with its expected message:

* the table's write gates forced open (``sre_slice-1ghz-lp``,
  ``windlass_sre-1ghz-lp``);
* every table file reading whenever its read clock runs
  (``sre_slice-1ghz-lp``);
* the FIFO's read gates forced open, or closed on a pop
  (``sre_front-1ghz-lp``);
* the distributor's output gate opening in every cycle
  (``sre_front-1ghz-lp``), a power-intent fault that release 2.0's
  configurations left out.

Power
~~~~~

Sign-off counts the register files as in release 2.0, at their Liberty power
plus 3.75 mW, which is still at least the specification's 3 mW. The power
run is the whole workload run with no window, as in release 2.0, so the
figures compare. The locked goals (``power_mw``) leave room above the
estimate from the ports' enable duty cycles under the workload. Release
2.0's figures are from the whole sign-off runs of aa258e9 above, release
2.1's from its whole runs of the layouts of commit 81993f2 (run record
*Release 2.1*).

.. list-table::
   :header-rows: 1

   * - Level
     - Release 2.0
     - Goal of release 2.1
     - Release 2.1
   * - ``sre_slice``
     - 79.75 mW
     - at most 44 mW
     - 39.27 mW
   * - ``sre_front``
     - 49.17 mW
     - at most 40 mW
     - 35.92 mW
   * - ``windlass_sre``
     - 369.9 mW
     - at most 215 mW
     - 194.7 mW

Most of the saving comes from the idle half of the workload run, in which
the ring programs the engine and reads its status while the core is idle.
During a restore the FIFO's read and write clocks still open in every
cycle, so its register files draw as much as in release 2.0, and the run's
average understates the drop during a restore. The drop maps before and
after are recorded with that said (run record *Release 2.1*).

Sign-off names release 2.1's levels ``sre_slice-1ghz-lp``,
``sre_front-1ghz-lp`` and ``windlass_sre-1ghz-lp``. Each has its own locked
limits, which are release 2.0's with the power goal added, and uses release
1.1's locked bench. ``make release-2.1`` runs sign-off's release run on
them, ``make handoff-2.1`` writes their views into ``build/handoff-2.1``,
and ``make checks-1ghz-lp`` runs the project's own checks on them with the
equivalence of each level's final netlist (``make equiv-1ghz-lp``).
