Interface
=========

Windlass-SRE (top module ``windlass_sre``) reloads an emulated design's
registers and memories from a checkpoint while the emulated clocks are frozen.
It takes journal records on one port, keeps for each of the 8,192 pages the
newest version that is not beyond the target version, and writes the winning
pages to model memory through four write ports. This page gives everything
that is seen at the ports and in the control ring, fully enough to verify the
block from.

All core ports are synchronous to the rising edge of ``clk``. The ring ports
are synchronous to the rising edge of ``ring_clk``, which is asynchronous to
``clk``. A transfer takes place at an edge at which its valid (and, for the
journal, ready) is sampled high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 800 MHz (1.25 ns) in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - ``clk``
     - Core reset, active low, synchronous
   * - ``jin_valid``
     - in
     - ``clk``
     - Journal beat offered
   * - ``jin_ready``
     - out
     - ``clk``
     - Journal beat accepted at this edge if ``jin_valid`` is high; registered
   * - ``jin_data[255:0]``
     - in
     - ``clk``
     - Page contents, 32 bytes
   * - ``jin_hdr[63:0]``
     - in
     - ``clk``
     - Record header (see below)
   * - ``mwN_valid``, N = 0 to 3
     - out
     - ``clk``
     - One model-memory write in this cycle
   * - ``mwN_data[255:0]``
     - out
     - ``clk``
     - Page contents to write
   * - ``mwN_row[7:0]``
     - out
     - ``clk``
     - Row within the bank, page[12:5]
   * - ``mwN_bank[2:0]``
     - out
     - ``clk``
     - Bank, page[4:2]
   * - ``mwN_credit``
     - in
     - ``clk``
     - One write credit returned in this cycle
   * - ``frz_req``
     - out
     - ``clk``
     - Freeze request to the clock controller
   * - ``frz_ack``
     - in
     - ``clk``
     - Emulated clocks are frozen
   * - ``frz_done``
     - out
     - ``clk``
     - Last restore has ended; held until the next accepted start
   * - ``frz_error``
     - out
     - ``clk``
     - Last restore ended with an error; valid while ``frz_done`` is high
   * - ``ring_clk``
     - in
     - 
     - Control ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - Ring reset, active low, synchronous
   * - ``ring_si``
     - in
     - ``ring_clk``
     - Ring serial input
   * - ``ring_so``
     - out
     - ``ring_clk``
     - Ring serial output, driven by a flip-flop
   * - ``ring_capture``
     - in
     - ``ring_clk``
     - Capture the status image into every segment
   * - ``ring_shift``
     - in
     - ``ring_clk``
     - Shift the ring by one bit
   * - ``ring_update``
     - in
     - ``ring_clk``
     - Load the shifted image into the settings
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in function
   * - ``scan_in[11:0]``
     - in
     - 
     - Scan chain inputs
   * - ``scan_out[11:0]``
     - out
     - 
     - Scan chain outputs

Model write port N serves the pages with page[1:0] = N.

Record header
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``page``
     - Page index. Port (slice) = page[1:0], bank = page[4:2], row = page[12:5]
   * - 28:13
     - ``version``
     - 16-bit version of the page contents
   * - 31:29
     - ``stream``
     - Journal stream, 0 to 7
   * - 47:32
     - ``seq``
     - Sequence number within the stream, 0 for the first record of each restore
   * - 49:48
     - ``kind``
     - 0 page record, 1 end of stream, 2 and 3 reserved
   * - 63:50
     - 
     - Ignored

Base-image and delta records are both page records. The data of an end
record is ignored.

Restore sequence
----------------

A restore is started by a ring update whose image has ``start`` set. The
settings of that update (target version and stream enable mask) are copied
when the start is taken and hold for the whole restore.

#. The engine raises ``frz_req`` at the edge at which the start is taken,
   or, where ``frz_ack`` is sampled high there (still high from an earlier
   handshake), at the first edge that samples ``frz_ack`` low. ``frz_done``
   and ``frz_error`` fall when the start is taken.
#. At edge K, the first that samples ``frz_ack`` high, the page-version
   table (all valid bits) and the per-stream state are cleared.
   ``jin_ready`` rises at edge K+3, so the first beat can be accepted at
   edge K+4.
#. Beats are accepted while ``jin_ready`` is high. ``jin_ready`` falls in
   the cycle after the last end record of an enabled stream is accepted, so
   no beat is accepted after it. A beat still offered after that is
   accepted by the next restore as its own.
#. The restore ends when every enabled stream has delivered its end record,
   every accepted page record has either been dropped or written to its model
   port, and every model-memory credit has come back. ``frz_req`` then falls,
   and ``frz_done`` rises in the same cycle, with ``frz_error`` if any stream
   was flagged. They do so at the latest of these edges: e+4, where e is the
   edge that accepts the last end record; c+4, where c is the edge that
   samples the last credit; and t+11 for the last page record that its slice
   drops, accepted at edge t without waiting in the front end.
#. ``frz_done`` and ``frz_error`` hold until the next start is taken.

``frz_req`` and ``frz_ack`` form a four-phase handshake. The engine raises
``frz_req`` only while ``frz_ack`` is low and lowers it only while
``frz_ack`` is high, with the one exception of an early ``frz_ack`` fall
(see Abort). The clock controller is expected to raise ``frz_ack``
after ``frz_req`` rises and to lower it after ``frz_req`` falls. ``frz_ack``
falling while ``frz_req`` is high means that the emulated clocks were
released early. That is treated as an abort.

No model write is sent after ``frz_req`` falls, and none is sent before
``frz_ack`` has been sampled high.

With an empty stream enable mask, the restore ends at edge K+6, with no beat
accepted.

Journal checks
--------------

Each enabled stream has an expected sequence number, 0 at the clear. A beat
is checked when it is accepted.

.. list-table::
   :header-rows: 1
   :widths: 45 20 20 15

   * - Accepted beat
     - Forwarded to a slice
     - Stream error flag
     - Drop count
   * - Page record, enabled stream, before its end, ``seq`` as expected
     - yes
     - 
     - 
   * - Page record, enabled stream, before its end, ``seq`` wrong
     - no
     - set
     - +1
   * - Reserved kind (2 or 3), enabled stream, before its end
     - no
     - set
     - +1
   * - End record, enabled stream, before its end, ``seq`` as expected
     - no (marks the end)
     - 
     - 
   * - End record, enabled stream, before its end, ``seq`` wrong
     - no (marks the end)
     - set
     - 
   * - Any record of a stream that the mask leaves out
     - no
     - set
     - +1
   * - Any record after its stream's end record
     - no
     - set
     - +1

After every checked beat of an enabled stream that has not ended, the
expected number becomes the received ``seq`` plus one (modulo 65,536), so a
gap costs one error and checking goes on from the received number. The flags
and the drop count are cleared at the next clear.

Page merge
----------

For each page the engine keeps a version and a valid bit, both cleared at the
start of each restore. Page records that pass the journal checks are judged
in the order in which they were accepted:

* A record whose version is beyond the target version is dropped (checkpoint
  filter).
* Otherwise it is applied if its page has no valid version, or if its
  version is newer than the stored one (newest wins). The stored version is
  then replaced.
* A record whose version equals the stored one is a duplicate and is dropped,
  as is one whose version is older.

In the closed design (before the serial-arithmetic ECO), "beyond" and "newer"
compare the versions as plain unsigned 16-bit numbers. Release 1.0 is the ECO
design, which orders them as given under `Version order`_.

Every applied record causes exactly one model write of its data, on port
page[1:0], with ``mwN_bank`` = page[4:2] and ``mwN_row`` = page[12:5]. A page
can therefore be written several times in one restore, and the last write
to a page carries the data of the newest applied version. Writes to one page
leave in the order in which the records were accepted. Writes to different
pages may leave in any order, also on one port and one bank.

The final model-memory image of a restore is therefore, for each page that
has at least one record with a version not beyond the target, the data of the
record with the highest such version; of several records with that version,
the first accepted. Other pages are not written.

Version order
-------------

The ECO design (release 1.0) compares versions in modulo-65,536 serial
arithmetic, so that a journal whose versions run through 65,535 to 0 still
restores correctly. Version a is newer than version b when (a - b) mod 65,536
lies from 1 to 32,767. Two versions exactly 32,768 apart are unordered, and
neither is newer than the other.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - a
     - b
     - (a - b) mod 65,536
     - Order
   * - 1
     - 65,535
     - 2
     - a is newer
   * - 32,767
     - 0
     - 32,767
     - a is newer
   * - 32,768
     - 0
     - 32,768
     - unordered
   * - 0
     - 32,769
     - 32,767
     - a is newer

The two rules of the page merge then read as follows:

* Checkpoint filter. A record passes when its version equals the target
  version or the target is newer than it. Every other record is beyond the
  target and is dropped, a record 32,768 from the target included.
* Newest wins. A record that passes is applied when its page has no valid
  version in this restore, or when its version is newer than the stored one.
  An equal, older or unordered version is dropped. The valid bits are cleared
  at each start, so a version from an earlier restore is never compared.

The result is the newest version at or before the target whenever every page
record of one restore, the base image included, lies within 32,767 versions
of the target, before or after it. Records that pass then lie within 32,767
of each other, so their serial order is their true order, and the final image
is as stated under `Page merge`_ with "highest" read as "newest".

The engine does not check this window and flags nothing outside it. It applies
the same two rules to every record, so a record more than 32,768 versions
after the target counts as before it and can be applied, a record more than
32,768 versions before the target counts as after it and is dropped, and a
record exactly 32,768 from the target is dropped. The final image of such a
restore is no longer the newest version at or before the target, but it still
follows from the rules above, record by record in acceptance order.

Model write ports
-----------------

Each port has a credit count, 8 after reset. A write is sent only while the
count is above zero, and the count falls by one at each write. It rises by one
for each cycle in which ``mwN_credit`` is sampled high. A credit that would
make more credits returned than writes sent since the core left reset is
ignored and sets the port's credit error bit (ring status, see `Credit error
bit`_).

The model memory must accept a write in every cycle (there is no ready). It is
reset with ``rst_n``, owes no credit after a reset, and returns each credit
within 24 cycles of its write.

Two writes to the same bank of one port are at least 3 cycles apart: a bank
written in cycle t is not written in cycles t+1 and t+2.

Latency and throughput
----------------------

With no record ahead of it in the front end, the model ports idle and all
credits home, a page record accepted at ``jin`` at edge t is written at its
model port (``mwN_valid`` high) at edge t+9. The bound is 13 cycles.

With pages spread uniformly and credits returned within 24 cycles, the engine
accepts one beat in every cycle: ``jin_ready`` stays high for the whole of a
restore, apart from the first cycles after the clear.

Power intent
------------

Each register-file macro is read and each clock gate opens only where the
work needs it, in function mode. The table gives the one condition under
which each may be asserted. In scan shift every clock gate is open. These
are internal signals, which the project's own simulator runs check at every
edge.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Read enable or clock gate
     - Asserted or open only
   * - Table macro read (slice, 4, ``u_shard.g_table[P]``)
     - in the cycle in which a record with page[5:4] = P is in the slice's
       input register, which is one read for each record as it arrives
   * - Staging macro read (slice, 4, ``u_staging.g_buffer[K]``)
     - in a cycle in which the scheduler picks a write, which is then valid at
       the model port two edges later, and never during an abort
   * - FIFO macro read (front end, 5, ``u_fifo``)
     - to load an entry that holds a record into the head, and never during an
       abort
   * - Input register (front end, ``u_ingress.u_input_gate``)
     - at an edge at which a beat is accepted
   * - Bus register (front end, ``u_distributor.u_output_gate``)
     - at an edge before which the FIFO head holds a record
   * - Input register (slice, ``u_input_gate``)
     - at an edge at which ``dist_valid`` of the slice is high
   * - Decision register (slice, ``u_shard.u_decision_gate``)
     - at an edge before which a record is in the slice's input register
   * - Bank queue entry (slice, 8 x 32, ``u_queues``)
     - at an edge before which a record of the entry's bank is in the
       decision stage and the entry is the tail of its queue
   * - Model port register (slice, ``u_scheduler.u_output_gate``)
     - at an edge after which ``mwN_valid`` is high

Release 2.1 gates each register file's read clock and write clock with a
clock gate of its own, 74 gates in all (16 in each slice and 10 in the
front end). The rows below apply to release 2.1 alone. In the closed design
and releases 1.0 to 2.0 both clocks of every register file run in every
cycle. A gate may open only under its condition, and it must open at every
edge before which its macro port's enable (``ren_in`` or ``wen_in``) is
high, so that no read or write is lost. A gate's condition may therefore be
wider than its port's enable, never narrower. Release 2.1's testbench
target checks both rules for every gate at every edge.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Port clock gate (release 2.1)
     - Open only
     - Open at least
   * - Table read gate (slice, 4,
       ``u_shard.g_table[P].u_table.u_read_gate``)
     - at an edge before which a record with page[5:4] = P is in the
       slice's input register
     - at every edge before which table macro P's read enable is high,
       which is the same condition
   * - Table write gate (slice, 4,
       ``u_shard.g_table[P].u_table.u_write_gate``)
     - at an edge before which a record with page[5:4] = P is in the
       decision stage, whether it is applied or dropped
     - at every edge before which table macro P's write enable is high,
       which is an applied record of P in the decision stage
   * - Staging read gate (slice, 4,
       ``u_staging.g_buffer[K].u_buffer.u_read_gate``)
     - at an edge before which the scheduler picks a write, and never
       during an abort
     - at every edge before which the staging macros' read enable is high,
       which is the same condition
   * - Staging write gate (slice, 4,
       ``u_staging.g_buffer[K].u_buffer.u_write_gate``)
     - at an edge before which a record is in the slice's input register
     - at every edge before which the staging macros' write enable is high,
       which is the same condition
   * - FIFO read gate (front end, 5,
       ``u_fifo.g_data[L].u_data.u_read_gate``,
       ``u_fifo.u_header.u_read_gate``)
     - at an edge before which the FIFO head holds a record, and never
       during an abort
     - at every edge before which the FIFO macros' read enable is high,
       which loads an entry that holds a record into the head
   * - FIFO write gate (front end, 5,
       ``u_fifo.g_data[L].u_data.u_write_gate``,
       ``u_fifo.u_header.u_write_gate``)
     - at an edge at which a page record that passed the order check is
       written into the FIFO
     - at every edge before which the FIFO macros' write enable is high,
       which is the same condition

Abort
-----

An abort is an update with ``abort`` set while a restore runs, or ``frz_ack``
falling while ``frz_req`` is high.

* A is the edge at which the abort is seen (``frz_ack`` sampled low, or the
  update's toggle taken by the core). ``jin_ready`` is low after edge A+2,
  so no beat is accepted after edge A+2. A beat accepted at edge A is
  checked and counted as usual (flags, ``dropped``, ``stream_ended``).
  Beats accepted at A+1 and A+2 are discarded unchecked and counted
  nowhere. Every record still in the front end is discarded.
* No new model write is picked from the cycle before edge A+2, as no record
  is applied from then, so a port can still write at edges A+1, A+2 and
  A+3, and those credits come back as usual.
* No record is applied from the cycle before edge A+2 until the restore
  ends. A record that its slice judges in that time is discarded and
  counts in ``filtered`` alone. A page record accepted at edge t is judged
  in the cycle before edge t+6 if neither it nor a record ahead of it
  waited in the front end for a credit, and later otherwise. A record accepted at edge A-4 or later is
  therefore never applied, and one accepted by edge A-5 that did not wait
  is judged as usual. Each slice judges its records in the order of
  acceptance.
* The engine waits until every discarded record has been released, then up
  to 256 cycles for the model-memory credits.
* ``frz_req`` then falls, and ``frz_done`` and ``frz_error`` rise. The status
  bit ``credits_owed[N]`` is set for each port whose credits were not all
  home.
* An abort that arrives before ``frz_ack`` has risen keeps ``frz_req`` high
  until ``frz_ack`` rises, then lowers it, and so does an abort seen at the
  edge that first samples ``frz_ack`` high. At that edge ``frz_req`` falls
  while ``frz_ack`` is high, and ``frz_done``, ``frz_error`` and
  ``aborted`` rise. No beat is accepted and nothing is cleared.
* An abort that arrives while a taken start still waits for ``frz_ack`` to
  fall from an earlier handshake ends the restore at once, before
  ``frz_req`` has risen.
* After an abort caused by ``frz_ack`` falling, ``frz_req`` falls at the end
  of the abort although ``frz_ack`` is already low.

``aborted`` and ``credits_owed`` are cleared when the next start is taken, so
after a restore that ends normally both read 0.

An abort while no restore runs does nothing. An update with both ``start`` and
``abort`` set is an abort, and its start is neither taken nor counted as
refused.

Starts
------

A start is taken only when no restore runs and every model port's credit
count is 8. Otherwise it is ignored and the sticky status bit
``start_refused`` is set. The bit is cleared when a start is taken. A start
ignored for owed credits can be repeated once the credits are back; a core
reset also brings them back.

The command bits ``start`` and ``abort`` are read as 0 at capture, so writing
back a captured image starts and aborts nothing.

Resets
------

``rst_n`` and ``ring_rst_n`` are synchronous to their own clock, active low,
and independent. Each lasts at least 4 cycles of its clock. Each level
registers each reset once, and its logic is in reset at every edge at which
the reset input or its registered copy is low. The logic therefore enters
reset at the first edge at which the input is sampled low, and leaves it at
the second edge at which the input is sampled high. That edge is the first
one at which a transfer is taken again.

A core reset (``rst_n`` low) alone:

* clears every core register: the restore state, the page table's valid bits,
  the stream state, the queues, the credit counts (model ports back to 8) and
  the core's copy of the settings (back to the defaults);
* holds ``jin_ready``, ``frz_req``, ``frz_done``, ``frz_error`` and every
  ``mwN_valid`` low in every cycle after an edge at which the core is in
  reset;
* ignores ``jin_valid`` and ``mwN_credit`` at every edge at which the core is
  in reset;
* keeps the ring's settings and status shift registers, which are on
  ``ring_clk``.

The core's copy of the toggle follows the synchronized toggle during the
reset and at the first edges after it, until a toggle that changed during
the reset has passed the two-flop synchronizer. An update made before or
during the reset, that is, one whose first ``clk`` edge after the ring's
update edge comes at or before the edge at which the core leaves reset, is
therefore discarded and never replayed, and the core holds the default
settings until the next update. An update made after the core leaves reset
is taken. In silicon, the synchronizer's first flop may resolve a toggle one
edge late, so an update whose first ``clk`` edge is the edge at which the
core leaves reset may also be taken.

An update at the end of a core reset is taken or discarded as a whole. The
front end and the four slices work only with the settings that the
controller holds, so no restore runs with the update's settings in one
partition and the defaults in another.

A core reset also clears the core's status snapshots. A capture at a
``ring_clk`` edge that falls inside a core reset, two or more ``clk`` edges
after the reset began, therefore reads 0 in every status bit, the slices'
``credits`` included, and only the settings bits show their update
registers. Within the first two edges a segment may still show its last
snapshot. If ``ring_capture`` is still high when the core leaves reset, the
core takes that as a new rise and loads its status at the edge at which it
leaves reset, so a capture held high through a core reset shows the state
after the reset.

A ring reset (``ring_rst_n`` low) alone:

* returns every ring register (shift and update) to its default;
* shifts, captures and updates nothing at an edge at which the ring is in
  reset;
* starts and aborts nothing, and a running restore goes on with the
  settings that were copied at its start.

At the first edge after either reset, the ports behave as in idle: a ring
shift at the first ``ring_clk`` edge after the ring leaves reset shifts, a
credit at the first ``clk`` edge after the core leaves reset finds a full
count and is an error, and ``jin_ready`` is low, so no beat is taken.

Control ring
------------

The ring is one shift path through six segments. Each segment has a shift
register and, where it holds settings, an update register. Each behaves as an
IEEE 1149.1 data register (Boundary-Scan Architecture, data register cells):

* at an edge with ``ring_capture`` high, the shift register loads the
  segment's capture image;
* at an edge with ``ring_shift`` high, it shifts by one bit toward ``ring_so``;
* at an edge with ``ring_update`` high, the update register loads the shift
  register's settings bits. Settings therefore change only at update.

The core takes an update at the second ``clk`` edge after the first one that
follows the ``ring_clk`` edge at which the update register loads, or at the
third where its synchronizer's first flop resolves late. The update's start,
abort and settings act from that edge on.

If more than one control is high, capture wins over shift and shift over
update. Each shift register shifts in at its most significant bit and out at
bit 0, and ``ring_so`` is bit 0 of the last segment's shift register with no
further flip-flop. Every shift and update register is 0 after a ring reset. The segments stand in this order from ``ring_si`` to ``ring_so``:

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Order
     - Segment
     - Bits
     - Ring bits (R[0] is next at ``ring_so``)
   * - 1
     - slice 0
     - 40
     - R[255:216]
   * - 2
     - slice 1
     - 40
     - R[215:176]
   * - 3
     - slice 2
     - 40
     - R[175:136]
   * - 4
     - slice 3
     - 40
     - R[135:96]
   * - 5
     - controller
     - 48
     - R[95:48]
   * - 6
     - front end
     - 48
     - R[47:0]

Shifting 256 bits V[0] first, then V[1] and so on, leaves R = V. The bits
shifted out in the same 256 shifts are the image R held before, R[0] first.

Controller segment
~~~~~~~~~~~~~~~~~~

Bits 31:0 have update registers (settings). Bits 47:32 are status and are
only captured.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Bits
     - Name
     - Default
     - Function; captured value
   * - 15:0
     - ``target_version``
     - 0
     - Checkpoint filter bound; captures the update register
   * - 23:16
     - ``stream_enable``
     - 0
     - Stream enable mask; captures the update register
   * - 24
     - ``start``
     - 0
     - Start a restore; captures 0
   * - 25
     - ``abort``
     - 0
     - Abort the running restore; captures 0
   * - 31:26
     - 
     - 0
     - Reserved, captures 0
   * - 32
     - ``running``
     - 
     - A restore runs (start taken, ``frz_done`` not yet raised)
   * - 33
     - ``done``
     - 
     - Same as ``frz_done``
   * - 34
     - ``error``
     - 
     - Same as ``frz_error``
   * - 35
     - ``aborted``
     - 
     - The last restore ended by an abort
   * - 36
     - ``start_refused``
     - 
     - A start was ignored since the last start was taken
   * - 40:37
     - ``credits_owed[3:0]``
     - 
     - At the end of the last abort, port N still owed credits
   * - 41
     - ``frz_req``
     - 
     - Same as the port
   * - 47:42
     - 
     - 
     - Captures 0

Front-end segment
~~~~~~~~~~~~~~~~~

All bits are status.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Captured value
   * - 7:0
     - ``stream_error[7:0]``
     - Stream s was flagged in this restore
   * - 15:8
     - ``stream_ended[7:0]``
     - Stream s is enabled and has delivered its end record in this restore
   * - 31:16
     - ``dropped``
     - Beats dropped by the journal checks in this restore, modulo 65,536
   * - 47:32
     - ``forwarded``
     - Page records forwarded to the slices in this restore, modulo 65,536

Slice segments
~~~~~~~~~~~~~~

All bits are status, for the slice's own port.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Captured value
   * - 15:0
     - ``applied``
     - Records applied in this restore, modulo 65,536
   * - 31:16
     - ``filtered``
     - Records dropped by the filter or as duplicate or older, or discarded by
       an abort, in this restore, modulo 65,536. A record that was applied and
       then discarded from its queue by an abort counts in both ``applied``
       and ``filtered``
   * - 35:32
     - ``credits``
     - Model-port credit count, 0 to 8. It falls when a write is picked, one
       cycle before ``mwN_valid``, and rises at the edge after the one that
       samples ``mwN_credit`` high
   * - 36
     - ``credit_error``
     - A credit arrived at a full count since the last status capture or core
       reset (release 1.1, see `Credit error bit`_). In release 1.0 and the
       closed design: since the last core reset
   * - 39:37
     - 
     - Captures 0

The restore counters are cleared at the clear of each restore. The status
image is the snapshot that the core loads at the second ``clk`` edge after
the first one that samples ``ring_capture`` high (see `Credit error bit`_),
well inside the capture cycle for a ``ring_capture`` within its 8 ns budget.
Status bits that change between the ``ring_clk`` edge and that load may show
either value. In release 1.1 a credit error in that time is reported by this
capture or by the next one, never by both.

The counters follow the records through the pipeline, not their acceptance
at ``jin``. A page record accepted at edge t that neither waited in the front
end for a credit nor had a record ahead of it that waited is counted in
``forwarded`` and in its slice's ``applied`` or ``filtered`` by every
snapshot loaded at edge t+8 or later, that is, whenever ``ring_capture`` is
driven 5 or more ``clk`` edges after t. A snapshot loaded earlier may leave it
out. A record that leaves no write, such as one that the filter drops, gives
software nothing else to wait for, so a capture that must count it waits
those edges. A page record accepted at edge A-1 or later, where A is the
edge at which an abort is seen (see `Abort`_), or still waiting in the front
end at A, is discarded in the front end and counted in none of them.

Credit error bit
~~~~~~~~~~~~~~~~

Each slice's ``credit_error`` is set by a credit that its port ignores at a
full count (a surplus credit, see `Model write ports`_). Release 1.1 changes
only when the bit is cleared. In the closed design and release 1.0 it is
sticky until the next core reset, so one error shows in every later capture
and software cannot tell in which restore it happened. In release 1.1 the bit
holds until the status is next captured, so each error is reported by exactly
one capture, but for the two losses below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Design
     - Set
     - Cleared
   * - Closed design, release 1.0
     - by a surplus credit
     - by a core reset
   * - Release 1.1
     - by a surplus credit, also one in the load cycle
     - at the end of the load cycle, and by a core reset

The core samples ``ring_capture`` through a two-flop synchronizer and loads
its status snapshot in the cycle after the synchronized ``ring_capture``
rises: the load cycle. The snapshot is therefore loaded at the second ``clk``
edge after the first one that samples ``ring_capture`` high, or at the third
where the synchronizer's first flop resolves late. In release 1.1 that load
edge takes ``credit_error`` as it stood in the load cycle and clears it. A
surplus credit in the load cycle sets the bit again at the load edge, so it is
reported by the next capture. In register terms, at each edge the bit becomes
(``credit_error`` and not load) or surplus, and 0 in reset. The number of
edges from the edge that samples a surplus credit to the bit is the slice's
own, so which of two captures reports a credit sampled close to the load edge
is not given here, but exactly one of them does.

A capture held high through a core reset loads at the edge at which the core
leaves reset, as given under `Resets`_, and that load clears the bit as any
other does.

Two losses are accepted. A ring reset between a capture and the end of the
shift that reads it out discards the captured image, and the credit error
that it held with it. The load has already cleared the bit, so no later
capture reports that error. A capture at a ``ring_clk`` edge at which the
ring is in reset captures nothing, but the core still loads its snapshot and
clears the bit, so that error is lost as well.

Orders that are free
--------------------

Where requests meet on one resource, the outcome is as follows.

* Two records to one page: the later-accepted one is judged against the
  earlier one's outcome, also in back-to-back cycles. Their writes leave in
  acceptance order.
* Two records to different pages of one bank: their writes may leave in any
  order.
* A credit return in the same cycle as a write on that port: both count; the
  count stays the same. A credit that was not owed is an error whatever else
  happens in its cycle.
* A surplus credit in the cycle that loads the status snapshot (release 1.1):
  the snapshot takes ``credit_error`` as it was, and the surplus sets it again
  for the next capture.
* A ring update and ``frz_ack`` in the same cycle: the update is seen by the
  core a few cycles later and takes effect after the acknowledge.
* Status captured while a restore runs: each bit holds a value that it had in
  the capture window.

The 1 GHz grade (release 2.0)
-----------------------------

Release 2.0 behaves as release 1.1 at every port and in the ring, with a
faster core clock. Every cycle count on this page holds unchanged: a record
with none ahead of it is written 9 cycles after it is accepted (the bound is
13), one beat is accepted in every cycle with pages spread uniformly, and the
abort, credit and status timing count the same cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``clk``, function mode
     - 1.25 ns
     - 1.0 ns
   * - ``clk`` and ``ring_clk``, shift mode
     - 10 ns
     - 10 ns
   * - ``ring_clk``, function mode
     - 20 ns
     - 20 ns
   * - ``jin_*`` budget
     - 500 ps
     - 400 ps
   * - ``mwN_*`` budget
     - 625 ps
     - 500 ps
   * - ``frz_*`` budget
     - 450 ps
     - 360 ps
   * - ``rst_n`` and ``scan_*`` budget, function mode
     - 500 ps
     - 400 ps
   * - ``ring_*`` budget
     - 8 ns
     - 8 ns
   * - every port, shift mode
     - 4 ns
     - 4 ns
   * - credit return, ``mwN_credit``
     - 24 cycles (30 ns)
     - 24 cycles (24 ns)

Every budget counts from the mean clock arrival at the top's own registers,
with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load, as before. The grade
is timed at SS (0.63 V, 100 C) and FF in both modes, with a setup
uncertainty of 30 ps, a hold uncertainty of 8 ps and 5% OCV.

The model memory must return each credit within 24 cycles of the 1 GHz
clock, that is within 24 ns of its write. Eight credits then cover a slice's
0.25 writes a cycle over a 26-cycle turnaround. A memory that kept the
30 ns of release 1.1 would take 30 cycles, and eight credits over 32 cycles
would carry exactly the rate with nothing to spare.
