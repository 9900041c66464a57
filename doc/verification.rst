Verification
============

The top-level testbench ``windlass_sre_tb`` drives ``windlass_sre`` at its
ports only and judges every output against a reference model written from
:doc:`interface`. It was written without the RTL, and where the interface
page leaves a choice open we say below which reading the bench takes. The same
sources run in Verilator, which sign-off uses, and in the simulator, which keeps
four states, so an unknown control output after reset fails there.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/windlass_sre_tb.sv``
     - top module, clocks, port drive, watchdog and the runs
   * - ``tb/sre_tb_if.sv``
     - the port bundle and a count of rising ``clk`` edges
   * - ``tb/sre_tb_model_pkg.sv``
     - random numbers, the journal builder, the reference model and the
       failure count
   * - ``tb/sre_tb_pkg.sv``
     - model-memory responder, clock-controller responder, journal driver,
       scoreboard, ring driver and the environment that steps them
   * - ``tb/sre_internal_checks.sv``
     - checks on internal nets, bound into the slices and the front end, for
       the simulator runs of ``make bench`` and ``make bench-verilator`` only
       (see Internal checks)

All core-side work happens at the falling edge of ``clk``. There the bench
reads the outputs that the next rising edge will sample and sets the inputs
for that edge, so every decision belongs to one numbered edge and latencies
are counted in those edges. The ring driver acts 2 ns after each rising
``ring_clk`` edge, where it also reads ``ring_so``. ``ring_clk`` has a period
of 20 ns and starts 7.3 ns plus a small offset that depends on the seed, so
its edges never meet those of ``clk``. Both resets are held low at the start,
the core's for 8 edges and the ring's for 5.

The classes read the ports but never write them. The environment leaves its
drive in class fields, and two ``always`` blocks in the top module copy them to
the ports. We do this because Verilator did not re-evaluate the design's
combinational logic after a write through a virtual interface, so an update
pulse reached the port but never loaded the settings.

The components are:

* The journal driver offers beats in journal order and holds each one until
  it is accepted. It can leave random idle cycles, space beats a fixed number
  of edges apart, hold its next beat until a given edge, and count accepted
  beats and stalled cycles in a window. A wait for a stall counts only after
  a beat has been taken, so the cycles before a restore starts never pass for
  one.
* One model-memory responder for each write port. It takes a write in every
  cycle, fails a write sent with all 8 credits owed or to a bank written in
  either of the two cycles before, stores the data and returns each credit
  after a random delay of 1 to 24 cycles, one credit an edge or further apart
  if a test asks. It is reset with ``rst_n`` and then owes nothing. A test can
  hold its credit line low, place one unowed credit at a chosen edge, or place
  one at the edge of the next write that finds nothing owed, after which the
  credit line stays low for 120 cycles.
* The clock-controller responder raises ``frz_ack`` a programmable number of
  edges after ``frz_req`` rises and lowers it a programmable number after
  ``frz_req`` falls. A test can drop it while ``frz_req`` is high.
* The ring driver queues one action per ``ring_clk`` cycle: capture, shift,
  update or reset. A full pass is a capture, 256 shifts and an update, about
  5.2 us. It keeps a copy of the shift registers, so a test can also shift a
  few bits and update, which turns one image into another within a few ring
  cycles, or update alone to repeat the last start. It notes the core edge at
  which each capture is driven.
* The scoreboard follows the restore through the handshake, feeds accepted
  beats to the reference model, checks every write as it arrives and checks
  the outcome, the final image and the ring status.

Reference model
---------------

The model takes beats in the order in which the port accepted them, which is
the order the specification judges them in. For each beat it applies the
journal check table (expected ``seq`` per stream, end marks, stream flags, the
drop and forward counts) and, for a forwarded page record, the checkpoint
filter and newest-wins rule on its own copy of the 8,192 versions and valid
bits. An applied record is appended to its page's queue of expected writes
with the edge at which it was accepted, and becomes the page's expected image.
The model also counts applied and filtered records per slice, and keeps the
acceptance edge of every applied record, from which it gives the most records
that each slice can have applied when an abort stops the judging.

The expected image persists across restores, so a page that a restore does
not touch must keep its contents. After an aborted restore or a core reset the
outcome is not defined page by page, so the expected image is then copied from
the model memory, once the writes that did arrive have been checked.

Checks
------

These checks run in every run, whatever the test:

* Every write must match the head of its page's queue, so pages are written in
  acceptance order and with the right data, port, bank and row. A write that
  no record asked for fails.
* No write while ``frz_req`` is low, and none before ``frz_ack`` has been sampled
  high in the current handshake.
* ``frz_req`` rises only after a start that the test expected to be taken, and
  only while ``frz_ack`` is low. It falls only while ``frz_ack`` is high, except
  after ``frz_ack`` was dropped. ``frz_done`` rises exactly when ``frz_req``
  falls, falls only after a start, and ``frz_error`` holds while ``frz_done`` is
  high. The one exception is an abort while a taken start still waits for
  ``frz_ack`` to fall, where ``frz_done`` and ``frz_error`` rise with no
  ``frz_req`` at all.
* A beat is accepted only in a running restore, no earlier than 2 edges after
  the edge at which ``frz_ack`` was sampled high, and never after the last end
  record of an enabled stream.
* At the end of a restore without abort: ``frz_error`` equals the model's, every
  enabled stream has ended, no write is missing, the whole image matches, and
  every port owes no credit.
* At the end of an abort: ``frz_error`` is high and no port sends more than one
  write later than 32 cycles after the abort update (a wide margin over the
  crossing and the writes picked up to the cycle before edge A+2). The writes
  that did leave must still form a prefix of each page's queue. At the next
  status read every record forwarded by the front end must be either written or
  counted as filtered by its slice. Each slice's ``applied`` must be at least
  its writes and at most the model's applied records accepted before edge A-4,
  where A is the latest edge at which the core can see the abort (3 edges after
  an update's first ``clk`` edge, or the edge at which ``frz_ack`` is sampled
  low). Where a test keeps every earlier record from waiting in the front end,
  ``applied`` must equal that count.
* In every cycle after an edge at which the core is in reset, ``jin_ready``,
  ``frz_req``, ``frz_done``, ``frz_error`` and every ``mwN_valid`` are low. Once
  the first reset has acted these outputs are never unknown.
* Status reads compare every field of the 256-bit image: settings as last
  updated on the ring, command bits 0, reserved bits 0, ``running``, ``done``,
  ``error``, ``aborted``, ``start_refused``, ``credits_owed`` after an abort or
  a core reset, ``frz_req``, the front-end flags
  and counters, and for each slice ``applied``, ``filtered``, ``credits`` and
  ``credit_error``. We read status when the design is quiet, apart from one
  capture in mid-restore that checks the steady bits and one in the capture
  window described below.
* A capture in mid-restore must show none of the changes made by a page record
  and a dropped beat taken 2 and 3 edges after ``ring_capture`` is driven, in
  any segment.
* A capture at a ring edge inside a core reset must read 0 in every status
  bit, and one held high through a core reset must show the status after the
  reset.
* Every ring reset leaves all 256 shift-register bits at 0. The bench holds
  capture, shift and update high at the first edge with ``ring_rst_n`` high,
  which is still inside the reset, so a segment that leaves reset one edge
  early shows its capture image or a shifted bit. ``ring_so`` is R[0] itself,
  so a pattern shifted in comes back after exactly 256 shifts.
* A watchdog ends every run, and each wait in a test has its own time-out.

Each failed check prints one line starting with ``BENCH FAIL``. The run then
prints a short summary (restores, beats, writes and status reads checked, and
the range of accept-to-write latencies) and ends with ``BENCH PASS`` only when
no check failed.

Internal checks
---------------

``tb/sre_internal_checks.sv`` binds one checker into every slice and one into
the front end. They read internal nets, so they stand in the simulator's file
list and not in the bench of the design files, and sign-off does not run
them. Its bench must stay at the top's ports because it also runs on the
netlists, and its mutant runs simulate a flattened copy of the design in
which these nets do not exist. Each checker is armed one edge after its
level's first reset and stays on through later resets.

* Power intent. At every edge, each register-file macro's read enable and
  each clock gate are held to the condition that the interface page gives
  (Power intent). A gate counts as open when its gated clock rises. A staging
  read must be followed by a write at the model port two edges later, unless
  a core reset comes in between.
* Distributor credits. In every cycle and for every slice, the records out
  by the slot credit count (128 less the count) equal the sum of those out by
  the eight bank credit counts, and no count is above its reset value. All
  slot credits home therefore means all bank credits home.

Each check was seen to fail on a copy of the RTL with one fault, in the drain
run of the four-state simulator, and the distributor's gate fault in
Verilator as well:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Fault in the copy
     - First failure
   * - Table read enable without its quarter select (``record_index[3:2] ==
       part`` taken as 1)
     - table read, slice 0
   * - Table read enable tied high
     - table read, slice 0
   * - Bus register gate of the distributor forced open (scan enable tied high)
     - bus register gate
   * - Input gate of the front end, input gate of a slice, decision gate and
       model port register gate, each with its enable tied high
     - that gate
   * - Bank queue entry gate open at every position of its bank
     - entry gate
   * - Staging read enable tied high
     - staging read with no write two edges later
   * - FIFO header macro read enable tied high
     - FIFO header read
   * - Bank credit not given back for a dropped record
     - credit counts of slice 2 apart (0 slot and 1 bank credit out)

With ``credits_full`` built without the bank credits, which is the front end's
surviving mutant, the credit hold run passes and the credit checks hold.

Runs
----

Each run is one plusargs entry, and sign-off adds ``+period_ns=1.25``. ``make
check-periods`` runs all twelve at other core periods as well (see
*Core-period sweep* below).

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Plusargs
     - What it covers
     - Findings
   * - ``+test=workload``
     - One restore of 16,896 page records over 8 streams with uniform random
       pages and credits back in 1 to 24 cycles, a beat offered in every
       cycle. Prints ``FIGURE records_per_kcycle``, the beats accepted per
       1,000 cycles over the 16,384 cycles from the first acceptance, and
       fails if ``jin_ready`` falls in that window.
     -
   * - ``+test=latency``
     - 64 records 40 idle cycles apart on every port and bank. Every write
       must appear exactly 9 edges after its acceptance. Prints
       ``FIGURE latency_cycles``.
     -
   * - ``+test=merge``
     - Same page back to back and two apart, duplicates, older versions,
       versions at, just below and just above a target of 1,000, targets of 0
       and 65,535, and dense traffic on 12 pages. Two restores back to back
       touching page 5, with ``frz_ack`` still high when the second start is
       taken, so ``frz_req`` must wait. Then a third start while ``frz_ack``
       is still high, aborted before it falls, which must end the restore
       with ``frz_done`` and ``frz_error`` and no ``frz_req``.
     - DR-11
   * - ``+test=journal``
     - Order errors, a gap before an end record, reserved kinds, records and a
       second end after an end, an end with a wrong ``seq``, stream 5 masked and
       sending a newer version of a live page, an empty enable mask, a clean
       restore with the ignored header bits set, and random faults at 15%.
       Eight short restores in which each stream in turn is the last one
       live, sends page records alone and then its end record with a beat
       offered right behind it, which must not be taken. A capture in the
       window of a running restore. A restore with 33,000 beats of masked
       stream 1 offered one a cycle, so that ``dropped`` passes 32,768.
     - DR-05, DR-09
   * - ``+test=drain``
     - A page record and its end record back to back on ports 0 and 3,
       twelve records to one bank followed by the end record, and an older
       record dropped right before its end, all with credits returned after
       24 cycles. The first write of the twelve gets an unowed credit at its
       own edge, which must set ``credit_error`` and leave the count alone, so
       no more than 7 further writes may follow while the credit line is then
       held low.
     - DR-01
   * - ``+test=storm``
     - Each bank of port 0 in turn with credits returned at least 8 cycles
       apart, so that its queue is full once at every position. One slice
       with credits after 24 cycles, two banks of one port in turn, and
       uniform traffic with credits after one cycle. Then 44 records for each
       bank of each port in turn while that port's credit line is held low,
       more than the queue and the 8 writes take, so the front end must stop
       at the bank credit. Last, uniform traffic with each port's credit line
       held low in turn until the FIFO stalls, which fills all 128 slots of
       that slice and frees them out of order.
     -
   * - ``+test=core_reset``
     - Core reset in mid-traffic with credits owed, with a beat offered across
       it, an unowed credit at the last reset edge on port 1 (ignored) and at
       the first edge after reset on port 0 (``credit_error``), then a full
       restore. Core resets after one and after two updates, and an update
       during a reset, each followed by 400 quiet cycles, then a restore.
       Then eight core resets, each with an update that repeats the last start
       and that the core first samples at a chosen edge, from 2 edges before
       the edge at which it leaves reset to 7 edges after it (see the
       readings below). A discarded update must leave 200 quiet cycles with a
       journal offered, and a taken one must run a short restore to its
       normal end with one record written on every port. A status read
       follows the discarded ones. Last, a capture held high through a core
       reset and one at a ring edge inside a core reset.
     - DR-02, DR-03, R2-3
   * - ``+test=ring_reset``
     - Ring reset in mid-traffic, after which the restore must finish as set
       and the settings read back as defaults. A restore whose settings are
       shifted in from the first edge after a ring reset. After both resets
       the ring, shifted out without a capture, must read all zeros. Capture
       and write back after a restore, then an update with both ``start`` and
       ``abort`` set with nothing running, which must start nothing and leave
       ``start_refused`` clear.
     - DR-10
   * - ``+test=abort``
     - An abort before ``frz_ack`` rises (counters must still show the last
       restore). An abort with records in flight, beats taken one an edge up
       to it but none at the one edge where a late synchronizer would move
       the boundary, after which each slice's ``applied`` must be exact. An
       abort command in mid-restore after a start that must be
       refused while running, ``frz_ack`` dropped in mid-restore, and an abort
       with the queues of slice 2 full followed by a start as soon as
       ``frz_done`` rises, which must write every new page and no old one.
     - DR-13
   * - ``+test=credit_hold``
     - Credit line of port 1 held low while every record goes to slice 1,
       spread evenly over its banks. Exactly 198 beats must be taken before
       ``jin_ready`` stays low (see below). Then an abort.
       ``frz_done`` must come no sooner than 256 cycles after the abort, with
       ``credits_owed`` = 0010. A start is refused while the credits are owed.
       A core reset clears them, and the next restore must pass.
     - DR-04
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Three restores each with random masks, targets, page sets (16, 256 or
       8,192 pages), credit and handshake delays, idle cycles, journal faults
       and credit lines held low for up to 500 cycles.
     -

ECO testbench
-------------

The ECO design (release 1.0) orders versions in serial arithmetic, as the
interface page gives under *Version order*. Its testbench is this one with
``eco/wrap_test.patch`` applied to a copy (``make eco-sources`` writes it to
``build/eco/src/tb`` with the patched RTL). The patch makes three changes:

* The reference model judges the checkpoint filter and newest wins in serial
  order. It computes (a - b) mod 65,536, where the RTL compares 15 bits and
  selects on bit 15, so the two are written independently.
* A new file, ``sre_tb_wrap_pkg.sv``, holds the wrap case. The top module
  reaches it through one import. It runs at the end of ``+test=journal``, and
  alone as ``+test=wrap``.
* Under serial order no target admits every version, only the 32,768 at or
  before it. The latency, drain, storm, abort and credit hold runs took a
  target of 65,535 to mean "no filter", and without a change they fail their
  own counts (no write in the latency run, bank queues that never fill in the
  storm run, 321 beats before the stall instead of 198). Where those runs
  need every record applied they use a target of 32,767, and the storm and
  credit hold runs draw their versions below 32,768.

Sign-off takes twelve runs at most, and the ECO design must keep every run
of the closed design, ``+test=random +seed=2`` included. The wrap case
therefore joins the journal run, the run about journal contents and the
filter: ``+test=journal`` on the ECO testbench runs the closed design's
journal cases and then the wrap case, so both ECO configurations run the
same twelve runs as the closed design. The stand-alone ``+test=wrap`` serves
``make bench-eco-closed`` only.

.. list-table::
   :header-rows: 1

   * - Run
     - Closed design
     - Release 1.0 and 1.1
   * - ``+test=journal``
     - journal cases
     - journal cases, then the wrap case
   * - ``+test=credit_hold``
     - DR-04 case
     - release 1.1 adds the credit error case (below)
   * - the other ten
     - as listed above
     - the same

The wrap run has four restores on streams 0 to 3. In the first three each
case below goes to one page on every port, so all four slices see it.
Records listed together go back to back and meet the forwarded compare.
Records listed after "then" follow 48 records of other pages and meet the
stored compare. Apart from the scoreboard's checks, the run reads the version
and journal tag that each case page's data carries, so it checks the expected
result itself and not only agreement with the model.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Target
     - Records of one page
     - Page ends with
   * - 100
     - 65,534, 65,535, 0, 1
     - 1
   * - 100
     - 1, 0, 65,535
     - 1
   * - 100
     - 65,500, then 50, then 65,535
     - 50
   * - 100
     - 90, then 101, 65,535, 100
     - 100
   * - 100
     - 32,868 (32,768 from the target), no valid version
     - not written
   * - 100
     - 101, 32,867, no valid version
     - not written
   * - 100
     - 32,869 (T - 32,767), then 100
     - 100
   * - 100
     - 32,869, 100
     - 100
   * - 100
     - 100, then 32,869
     - 100
   * - 65,530
     - 65,529, 65,530, 65,531, 0
     - 65,530
   * - 65,530
     - 5, no valid version
     - not written
   * - 65,530
     - 32,762 (32,768 from the target), no valid version
     - not written
   * - 65,530
     - 32,763, then 65,530
     - 65,530
   * - 65,530
     - 65,000, then 65,535, 3, 65,100
     - 65,100
   * - 65,530
     - 32,763, 65,530
     - 65,530
   * - 40,000
     - 7,232 (32,768 from the target), no valid version
     - not written
   * - 40,000
     - 7,233
     - 7,233
   * - 40,000
     - 7,233, then 40,000
     - 40,000
   * - 40,000
     - 14,464 (40,000 after the target, outside the window)
     - 14,464
   * - 40,000
     - 0 (40,000 before the target, outside the window)
     - not written
   * - 40,000
     - 39,999, 7,232, 40,000
     - 40,000

Records 32,768 from the target go to pages with no valid version, because on
a page with a stored version newest wins would drop them anyway and hide a
filter that keeps the closed design's operand order (ECO-4). The fourth
restore sends 800 random records within 3,000 versions of a target that the
seed places within 1,000 of the wrap, over six pages of each port. Each page
must end with its newest record at or before the target, counted in true
order.

The run passes on the ECO RTL in both simulators and fails on the closed RTL
(run record *Wrap run on the closed design*). It also fails on copies of the
ECO RTL in which the filter keeps the closed instance's operand order with the
serial body (a sign-off fault in both ECO configurations), or in which the
forward or the stored compare alone is left unsigned. The sign-off fault now
fails ``+test=journal``, which holds the case. ``make bench-eco`` runs the ECO
configurations' twelve runs on the patched copy in the simulator, and ``make
bench-eco-closed`` runs ``+test=wrap`` on the closed RTL, where it must fail.

Sign-off's function checks on the two ECO configurations give these results:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 21 21

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``windlass_sre-eco``
     - 98.5%
     - 99.3%
     - 29 of 30
     - 20 of 20
   * - ``sre_slice-eco``
     - 100%
     - 100%
     - 30 of 30
     - 18 of 20

The survivors are of a kind already listed below for the closed design: a
table macro's read enable stuck high (both configurations). A record applied
when it reaches the decision stage during an abort survived at the ECO top
until the abort-in-flight case took a target of 32,767 in the ECO testbench
(its target of 65,535 filtered every record under serial order); it now fails
``+test=abort``. The four mutants drawn in ``sre_version_compare`` over the
two configurations were all caught (in the runs of commit 682c00c, two of
them by ``+test=wrap``, then a run of its own). The figures are from the
whole runs of the clean-checkout build of commit a622535, where the wrap
case runs inside ``+test=journal`` and random seed 2 is back; the counts
equal those of commit 682c00c.

Release 1.1 testbench
---------------------

Release 1.1 clears each slice's ``credit_error`` in the cycle that loads the
status snapshot, and keeps everything else at the ports as in release 1.0
(interface page, *Credit error bit*). Its testbench is the ECO testbench with
``eco/credit_error_capture.patch`` applied after the ECO's two patches. ``make
metal-sources`` writes it with the patched RTL to ``build/metal/src``.

The patch changes how the scoreboard expects the bit. The bench follows
``ring_capture`` at the port through the core's two-flop synchronizer as the
interface page gives it, so it knows each load edge. It keeps every surplus
credit with the edge that sampled it, and at each load edge moves into the
snapshot those whose bit was set before that edge. A capture must therefore
read the bit high exactly when a surplus set it between the previous load
edge and its own, and a core reset drops every surplus still waiting. Every
run judges the bit this way. The drain run now reads status twice after its
surplus, high and then low (MO-2), and in the core reset run the surplus at
the first edge after a reset is read by the first capture and by no later one.

The specification gives the load edge but not the edge at which a surplus
credit reaches ``credit_error``, and the bench cannot look inside the slice,
so it measures that delay at the ports. After a core reset the bit is clear,
and the first capture shows a surplus exactly when its bit was set before the
load edge, whichever rule clears the bit. The bench sends a surplus on port 0
at 1, 2 and more edges before the load edge, each after a core reset of its
own, until the first capture shows it. A credit sampled 1 edge before the
load edge is not shown and one sampled 2 edges before is, so the bit is set 1
edge after the edge that samples the credit. Release 1.0 gives the same
delay. Until the delay is known the scoreboard refuses to judge a snapshot
with a surplus within 8 edges of its load.

To place a surplus at an exact edge, the bench queues one idle ring cycle
ahead of the capture. The ring driver drives ``ring_capture`` 2 ns after a
``ring_clk`` edge, so the first ``clk`` edge after that drive is the first to
sample it and the load edge is 2 edges later. The bench computes that edge
from the time of the ring edge, sets the surplus so that its bit is set at
the chosen offset, and checks the load edge against the edge count at which
the capture was driven.

The case joins the credit run (``+test=credit_hold``). Sign-off takes twelve
runs at most and release 1.0 already uses all twelve, and the credit run is
the one about model credits and core resets. After the run's own DR-04 case
it goes on as follows:

* The delay measurement above, two core resets and two captures.
* A core reset with a surplus on port 0 at the first edge after it. The first
  capture after the reset (the start of restore A) must read it, and the next
  one must not.
* A surplus with a write of restore A on port 2, read by the start of restore
  B alone.
* MO-4. Restore B's ``frz_ack`` is held back 200 cycles and a surplus on port
  3 comes 20 cycles after ``frz_req`` rises, between the capture that started
  B and B's clear. B ends cleanly, and the next capture must read it.
* MO-3. Eight captures in a row, of which the first seven each carry one
  surplus, on the ports in turn. Their bits are set from the first edge that
  samples ``ring_capture`` high, 2 edges before the load edge, to 4 edges
  after it. Each capture is checked in full against the scoreboard, and each
  surplus must be read by exactly one of the captures up to the next surplus
  on its port.

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Capture
     - Port
     - Bit set, from the load edge
     - Read by
   * - 0
     - 0
     - -2 (first edge that samples ``ring_capture``)
     - capture 0
   * - 1
     - 1
     - -1
     - capture 1
   * - 2
     - 2
     - 0 (surplus in the load cycle)
     - capture 3
   * - 3
     - 3
     - +1
     - capture 4
   * - 4
     - 0
     - +2
     - capture 5
   * - 5
     - 1
     - +3
     - capture 6
   * - 6
     - 2
     - +4
     - capture 7

The surplus in the load cycle is the one that tells the rule apart from a
clear that wins, so the run covers MO-3 only because capture 2 is in the
list. The run prints the measured delay in its ``run credit_hold:`` line.

Two faults, each a patch applied to ``build/metal/src``, must fail the credit
run:

* ``metal_clear_wins``, where the load clears the bit even when a surplus
  comes in the same cycle. It fails 2 of 461,613 checks: capture 3 reads slice
  2's bit low, and the surplus of capture 2 is read by no capture.
* ``metal_clear_at_restore``, where the bit is cleared at the restore's clear
  instead of at the snapshot load. It fails 25 checks. The first is the MO-4
  surplus, which restore B's clear erases before capture 0 reads it. With no
  restore during the eight captures, every later one reads every earlier
  surplus again.

``make bench-metal-base`` runs the credit run of this testbench on release
1.0's RTL, where it must fail, and it does with 31 of 461,613 checks (run
record *Credit run on release 1.0*). The drain and core reset runs fail there
too, with one check each.

``make bench-metal`` runs the twelve runs of the release 1.1 configurations
on the patched copy with the internal checks, and all pass in the simulator
and in Verilator. The credit run grew from 40 us to 103 us of simulated time
and the twelve runs from 558 us to 621 us, nearly all of it in the twelve
ring passes of the new case. In sign-off's bench check (``--only
design,bench`` on ``sre_slice-metal``) the runs took 47.6 s, against 39.3 s for
``sre_slice-eco`` in the same minutes on a machine at a load of about 10,
which is above the 40 s that sign-off advises for gatesim and mutants.
When this was written sign-off's coverage, mutant and gatesim checks had not
yet run on release 1.1; they have since passed in every whole run of
``sre_slice-metal`` and ``windlass_sre-metal`` (run record *Clean-checkout
build and sign-off*). The bench's time at other core periods is under
*Core-period sweep* below.

Design review findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Finding
     - Run
     - Case
   * - DR-01
     - ``+test=drain``
     - page record then its end record, no write after ``frz_req`` falls
   * - DR-02
     - ``+test=core_reset``
     - core reset after one and after two updates, update during reset
   * - DR-03
     - ``+test=core_reset``
     - core reset in mid-traffic with credits owed, then a full restore
   * - DR-04
     - ``+test=credit_hold``
     - credit line held low, then abort, refused start, core reset
   * - DR-05
     - ``+test=journal``
     - masked stream with a newer version, beats after the last end record
   * - DR-06
     - none
     - power grid, covered by the grid check and IR run, not by the bench
   * - DR-07
     - none
     - IR drop, covered by the IR runs
   * - DR-08
     - none
     - front-end outline, covered by the floorplan check
   * - DR-09
     - ``+test=journal``
     - gap before an end record (stream 3)
   * - DR-10
     - ``+test=ring_reset``
     - capture and write back after a restore
   * - DR-11
     - ``+test=merge``
     - two restores back to back touching page 5
   * - DR-12
     - none
     - the bench may not override ``BANK_QUEUE_DEPTH``, so it runs the frozen
       depth only
   * - DR-13
     - ``+test=abort``
     - ``frz_ack`` dropped in mid-restore
   * - ECO-4
     - ``+test=wrap`` (ECO testbench)
     - records 32,768 from the target on pages with no valid version, a
       stored T - 32,767 with a record at T

Readings of the specification
-----------------------------

* The four-phase rule says ``frz_req`` is lowered only while ``frz_ack`` is
  high, but after ``frz_ack`` falls early the restore must still end. We
  accept ``frz_req`` falling with ``frz_ack`` low in that case only.
* The interface page gives ``jin_ready`` rising at edge K+3, where K is the
  edge that first samples ``frz_ack`` high. The bench checks only the wider
  rule that no beat is accepted at K or K+1.
* ``credits_owed`` is defined at the end of an abort. We check it after
  aborts and after a core reset (all zero), not after a restore that ended
  normally.
* After an abort the front-end counters and ``filtered`` depend on where the
  abort caught each record, so they are not compared with the model. We
  check that ``filtered`` plus the writes seen adds up to ``forwarded`` over
  the four slices. The interface page (Abort) fixes which records are
  judged: none from the cycle before edge A+2, and a record accepted at
  edge t is judged before edge t+6 at the earliest. Since the core takes an
  update 2 or 3 edges after its first ``clk`` edge U, a record accepted at
  U-1 or later is never applied, and one accepted at U-3 or earlier that did
  not wait is always judged, so the directed abort case offers no beat at
  U-2. In simulation the core takes it at U+2.
* The status image is the snapshot that the core loads at the second ``clk``
  edge after the first one that samples ``ring_capture`` high. The bench drives
  ``ring_capture`` 2 ns after its ``ring_clk`` edge, so in simulation, where
  the synchronizer resolves at once, the load comes at the third ``clk`` edge
  after the drive at the latest. The page record and the dropped beat, taken 2
  and 3 edges after the drive, change ``forwarded``, ``applied`` and
  ``dropped`` no earlier than the fourth ``clk`` edge after it, which is past
  the load. The records before them must all be counted, so the bench drives
  the capture no sooner than 5 edges after the last of them was accepted (the
  interface page, status image: a snapshot loaded at edge t+8 or later counts a
  record accepted at edge t), and checks that it did. Before the core-period
  sweep it drove the capture as soon as every write was in, which with no write
  to wait for could be 4 edges after the last acceptance.
* For a capture inside a core reset the bench pulls ``rst_n`` low for 40
  edges as it drives ``ring_capture``, so the ring edge that captures comes
  about 15 edges into the reset. For a capture held through a reset it keeps
  ``ring_capture`` high for 5 ring cycles and starts a reset of 6 edges
  about 8 edges after the drive, so the core has loaded its status before
  the reset and the last 4 captures come after it.
* The stall count in the credit hold run follows from the design plan (Front
  end, Slice). With the credits of one port held, its slice sends 8 writes and
  then fills its 128 staging slots. The records are spread evenly over the
  eight banks, so no bank queue fills first. ``jin_ready`` falls once fewer
  than 4 of the 64 FIFO entries are free, counting the input register, and
  being a register it takes one more beat, so 62 beats wait in the front end.
  That makes 8 + 128 + 62 = 198 beats.
* The latency section gives exactly 9 cycles with no record ahead in the
  front end, idle ports and all credits home, so the latency run, which
  offers its record so, fails any other value, although the bound is 13.
* The interface page discards an update made before or during a core reset
  and takes one made after it. We time an update by the ``ring_clk`` edge
  that flips the toggle, and name it by the first ``clk`` edge after it,
  where the core first samples the new toggle. We count from the edge at
  which the core leaves reset (the second edge with ``rst_n`` sampled high).
  An update first sampled at that edge or before it was made during the
  reset and must be discarded. One first sampled 7 or more edges later must
  be taken. From 1 to 6 edges later the bench accepts either outcome, but an
  update must never be discarded when an earlier one of these cases was
  taken; this is looser than the interface page, which takes them all. The
  bench aims at the exit edge and the 2 edges before it, at 1 to 4 edges
  after it and at 7 edges after it.
* Whether taken or not, the update holds for the whole engine (interface
  page, Resets). Each of these restores sends every port one record above
  the default target of 0 and at or below the update's, and one beyond it.
  A taken update must write exactly that one record on every port, so a
  slice left at the default target, or a front end left at the default mask,
  fails the case. With the target of slice 2 tied to 0 in a copy of the RTL,
  every taken case fails on port 2.
* The RTL discards up to the exit edge and takes every update from 1 edge
  after it: its 3-cycle window covers the synchronizer's delay. With the
  window cut to 0, 1 or 2 cycles in a copy of the RTL, the run fails at the
  cases that the shorter window no longer covers (``frz_req rose, the update
  was taken``). The core reset run as it stood before these cases passed
  with the window at 0, so it did not cover R2-3.
* Simulation resolves the synchronizer's first flop at once. An update
  whose toggle changes just before the exit edge can in silicon be sampled
  one edge late and then be taken, as the interface page allows; no
  simulation shows it.

Running the bench
-----------------

``make bench`` runs every entry in the simulator with four-state values and
``make bench-verilator`` runs them in Verilator, both with the internal
checks bound in. Logs go to ``build/bench/``, and either target fails if any
run fails. The commands themselves are in ``tools/``.

Most of the simulated time is spent on the ring, because a full pass takes
258 cycles of 20 ns, about 4,100 core cycles. Where consecutive restores share
their settings, the later ones start by an update alone, and a status read is
left out where the capture of the next start checks the same state. The
dropped count needs 33,000 beats of journal, 41 us at one beat a cycle, and
sign-off allows twelve runs at most, so that restore is part of the journal
run rather than a run of its own. The twelve runs simulate 526 us in all. The
times below are wall-clock seconds for each run on a shared machine at a load
of 2 to 5, including the build in the four-state simulator but not the
Verilator build, and with the internal checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Simulated
     - Verilator
     - Four-state
   * - ``+test=workload``
     - 37 us
     - 1.9 s
     - 1.6 s
   * - ``+test=latency``
     - 14 us
     - 0.7 s
     - 1.2 s
   * - ``+test=merge``
     - 46 us
     - 2.3 s
     - 1.5 s
   * - ``+test=journal``
     - 90 us
     - 4.4 s
     - 1.7 s
   * - ``+test=drain``
     - 16 us
     - 0.9 s
     - 1.0 s
   * - ``+test=storm``
     - 48 us
     - 2.3 s
     - 1.9 s
   * - ``+test=core_reset``
     - 64 us
     - 3.2 s
     - 1.6 s
   * - ``+test=ring_reset``
     - 50 us
     - 2.4 s
     - 1.6 s
   * - ``+test=abort``
     - 61 us
     - 3.0 s
     - 1.4 s
   * - ``+test=credit_hold``
     - 40 us
     - 1.9 s
     - 1.5 s
   * - ``+test=random +seed=1``
     - 30 us
     - 1.4 s
     - 1.4 s
   * - ``+test=random +seed=2``
     - 30 us
     - 1.4 s
     - 1.5 s
   * - total
     - 526 us
     - 25.9 s
     - 17.9 s

Sign-off's own bench check, which runs without the internal checks, measured
17.5 s of simulation for the twelve runs at the slice, 26.2 s at the front end
and 16.6 s at the top, under its 40 s bar. The machine was shared, at a load
of 3 to 7, which explains the spread. Every run passes on the current RTL,
with ``FIGURE records_per_kcycle 1000`` and ``FIGURE latency_cycles 9``, and
the workload and storm runs also pass with ``BANK_QUEUE_DEPTH`` at 8.

Sign-off's coverage and mutant checks (``--only
lock,design,bench,coverage,mutants``) give these results on the bench of
commit 1cb9b3f:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 21 21

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``windlass_sre``
     - 98.5%
     - 99.3%
     - 29 of 30
     - 20 of 20
   * - ``sre_slice``
     - 100%
     - 100%
     - 30 of 30
     - 18 of 20
   * - ``sre_front``
     - 100%
     - 100%
     - 29 of 30
     - 19 of 20

The branch left uncovered at the top is the abort seen by the controller at
the same edge as the first high ``frz_ack``. The interface page now gives the
edge at which the core takes an update, but only to within one edge, so a
test aimed at it would still have to accept two outcomes, and we leave it.

The mutants that survived the earlier bench, and where they stand now:

* Bit 15 of the ``dropped`` count held at 0 (front end, mutant 12). Caught by
  the journal run, whose restore with 33,000 dropped beats reads ``dropped``
  as 0x80E8. The wrap at 65,536 itself is not reached.
* A record applied when it reaches the decision stage during an abort (top,
  mutant 7). Caught by the abort run: the interface page now fixes which
  records an abort leaves unjudged, and slice 2 then reads one ``applied``
  too many after the abort with records in flight.
* Reset of a slice's status snapshot lost (top, mutant 15). Caught by the
  core reset run: the capture held high through a core reset shows the
  counts from before the reset, and the capture inside the reset shows a
  credit count of 8 where the interface page gives 0.
* Read enable of a table macro stuck high (top mutant 18, slice mutants 92
  and 94). Still survivors in sign-off. The extra reads land in cycles whose
  data no decision uses, so no port shows them. Sign-off sets such mutants
  aside only for macros with a kit RAM's pin names, which these register
  files do not have. The power intent check catches the same faults on a
  copy of the RTL (Internal checks), but sign-off cannot run it.
* Bus register gate of the distributor forced open (front end, mutant 8).
  Still a survivor in sign-off. A blocked head is re-read with the same
  contents, so the register reloads what it holds and no port shows the
  extra clock edges. The power intent check catches it on a copy of the RTL.
* Bank credits left out of the front end's idle (front end, mutant 101).
  Equivalent in every reachable state, and still a survivor because
  sign-off's proof does not find the invariant in its time. Every send and
  every return moves one slot credit and one bank credit of the same slice,
  so the records out by slot credits equal the sum of those out by bank
  credits, and all slot credits home means all bank credits home. The credit
  check asserts this in every simulator run.

The power intent survivors are also planted as faults in every whole
sign-off run (``power_table_read`` at the slice and the top,
``power_output_gate`` at the front end). Each runs the bench with the
internal checks on a copy of the RTL with the mutant's change and must print
the check's failure, so every run shows them caught.

Core-period sweep
-----------------

The ring clock is asynchronous to the core clock, so the design and its bench
must hold at any ratio and phase between the two. Until commit 0b8d718 every
run used the 1.25 ns core clock against the 20 ns ring, one ratio. ``make
check-periods`` (checks/periods.mk, checks/period_sweep.py) now runs each of
the twelve runs of the closed design, release 1.0, release 1.1 and release 2.0
(the 1 GHz grade), each on its own RTL and bench, at core periods from 0.90 to
1.40 ns in steps of 0.05 ns and at 0.937, 1.013, 1.237 and 1.333 ns, which
drift against the ring: 720 runs in Verilator, the simulator in which
sign-off runs the bench, each judged as the bench target judges a run. It is
part of ``make signoff`` and not in CI. ``SWEEP_NAMES`` picks some of the
designs (``closed``, ``release-1.0``, ``release-1.1``, ``release-2.0``,
``release-2.1``) and
``SWEEP_PERIODS`` some of the periods.

The grade runs release 1.1's testbench on the grade's RTL, which equals
release 1.1's until the grade's own patches change it. It is swept as a
design of its own, so that every later grade patch is held at every clock
ratio. ``make check-periods SWEEP_NAMES=release-2.0`` passes all 180 of the
grade's runs at the fifteen periods (run record *Core-period sweep*,
section *The 1 GHz grade*). The whole sweep of 720 runs passed in the
clean checkout of aa258e9 (run record *Clean-checkout build and sign-off*).

Release 2.1 (``release-2.1``) runs release 1.1's testbench on its own RTL
with its own internal checks, which hold the rows of the register files'
port clock gates, so every gate is held at every clock ratio too. ``make
check-periods SWEEP_NAMES=release-2.1`` passed all 180 of its runs at the
fifteen periods on commit 37111e4 (395 s with 4 jobs). The default sweep
now holds 900 runs; it is split by release line in ``make signoff-800``
(closed, release 1.0, release 1.1) and ``make signoff-1ghz`` (releases 2.0
and 2.1).

On the bench of commit 978c9e5 the sweep failed 57 of the 540 runs (run
record *Core-period sweep*, section *The bench before the fix*). Each failure
was traced to the bench; none to the design.

* **The clock drifted from the period asked for.** The bench toggled the
  clock every ``period_ns / 2``. At 0.937, 1.013, 1.237 and 1.333 ns the half
  period is no whole number of picoseconds, the bench's time precision, so
  each half was rounded and the clock ran at 0.938, 1.014, 1.238 and
  1.334 ns, while ``clk_edge_after`` counted edges at the period asked for.
  Some 20,000 edges into a run the edges that the bench aimed an update or a
  surplus credit at were up to 26 edges off, for example ``abort in flight:
  update first sampled at edge 23836, aimed at 23862 (bench)`` at 0.937 ns.
  This failed ``core_reset`` and ``abort`` on all three designs, and
  ``credit_hold`` on release 1.1, at those four periods. The bench now takes
  the period in whole picoseconds and splits it into a low and a high phase
  that add up to it, and ``clk_edge_after`` uses the same two numbers. Periods
  whose half is a whole picosecond, 1.25 ns among them, run exactly as
  before.
* **The ring reset run counted the restore's end too late.** It took the
  number of restore ends to wait for after the ring reset and the 258-cycle
  pass behind it, which together last 5,264 core edges at 1.0 ns. The
  restore, 2,500 records with half the cycles idle, had ended inside that
  pass (a debug print showed the end count going from 0 to 1 across it), so
  the bench waited for a second end that never came: ``restore across a ring
  reset: frz_done did not rise within 40000 cycles, with 0 writes missing and
  0 0 0 0 credits owed``, on all three designs from 0.90 to 1.05 ns (to
  1.10 ns on the closed design) and at 0.937 and 1.013 ns. The count is now
  taken before the ring reset.
* **The capture window case read the counters before the pipeline had
  counted.** In releases 1.0 and 1.1 the eight records of that restore are
  all filtered (a target of 65,535 is older than versions 400 to 407 in
  serial order), so no write follows and the bench's wait for the writes
  ended at the edge of the last acceptance. The bench then drove
  ``ring_capture`` 1 to 4 edges later, depending on the ring's phase, and
  the snapshot loaded 3 edges after that. A filtered record is judged before
  edge t+6, sets the slice's ``dropped_last`` at t+6 and ``filtered`` at
  t+7, so a snapshot loaded at t+7 does not count it: ``capture with beats
  taken just after ring_capture: status slice 3 filtered reads 1, expected
  2`` at 1.0 ns (debug print: last acceptance at edge 32775, capture driven
  at 32779), and ``forwarded reads 7, expected 8`` as well at 1.15 ns (at
  1.13 ns a debug print showed the capture driven 1 edge after the last
  acceptance). In the closed design some of
  those records are written, and the wait for their writes (9 edges) covered
  the rest. The interface page now states the counters' own delay (status
  image: a snapshot loaded at edge t+8 or later counts a record accepted at
  t that did not wait), and the bench drives the capture at least 5 edges
  after the last acceptance and checks that it did. The late beats of the
  case are still taken 2 and 3 edges after ``ring_capture`` and must still
  be missing from the image. The runs print the distance as a note; in the
  sweep it is 9 edges and more, so the t+8 bound itself is read from the
  RTL: no run loads a snapshot at exactly t+8.

The fixes are in ``tb/windlass_sre_tb.sv`` alone. Release 1.0's and release
1.1's patches touch none of the changed lines and still apply with no fuzz, so
all three designs run the fixed bench. No check was removed, and every run
keeps its cycle-exact checks. With the fixed bench all 540 runs pass (run
record *Core-period sweep*, section *The fixed bench*).

Sign-off's coverage and mutant checks do not move with the fix. On the tree of
commit 0b8d718 (``--only lock,design,bench,coverage,mutants``) every one of
the 51 mutants of ``windlass_sre``, ``windlass_sre-eco`` and
``windlass_sre-metal`` and the 50 of ``sre_slice-metal`` got the same
verdict as in the whole runs of commit 6a91d49, and the one uncovered branch
at the top is the same.

**Bench time.** Sign-off's bench check, which runs at 1.25 ns, measured 31.4,
35.4 and 39.8 s of simulation for the twelve runs of the closed top, release
1.0 and release 1.1 in those runs, with four sign-off runs side by side on the
machine. In the whole runs of the clean checkout of commit 0b8d718 it took
from 28.7 s (``sre_front``) to 45.7 s (``sre_slice``), with the run's other
checks side by side. At 1.0 ns the same simulated time holds 25% more core cycles, and
the runs take more than 40 s (the sweep's per-period totals are in the run
record). They are not brought under 40 s, because the simulated time is
not idle: at 1.0 ns release 1.1's twelve runs simulate 596 us, of which
25,345 ring cycles, 507 us or 85%, drive the ring (84 full passes, each 258
cycles, plus the ring resets and the updates alone), and every pass carries a
status check or a settings write that a check needs. The rest holds the
traffic, 33 us of it the 33,000-beat restore of the dropped count. The
cycle-by-cycle waits of the bench add up to a few microseconds. Even with
every cycle outside the ring taken out, the runs would keep about 85% of
their time, and shortening the ring passes would mean dropping status
reads and the checks on them. A profile of the release 1.1
``credit_hold`` run at 1.0 ns puts 46% of the time in the simulator's
scheduling of the design's clock and gate events and most of the rest in the
slices' logic, not in the bench's classes.
