Protocol models
===============

The restore protocol orders page records through the front end, the
distributor's credits, the slice pipeline and the model-memory credits, and
the restore controller ends or aborts it on status that comes back over
registered links. We checked it with two small Murphi models before the
slice RTL is final. ``model/messages.m`` works at the level of messages
between the units, and ``model/shard_pipeline.m`` follows one slice cycle by
cycle with all of its tables. Both run with rumur (Debian package ``rumur``)
outside CI.

Running
-------

``make model`` translates each model with ``rumur X.m -o build/model/X.c``,
compiles it with ``cc -O2 -mcx16 ... -lpthread``, runs it and fails on any
error, including a ``cover`` that is never reached. The rules are in
``model/model.mk``, which installs rumur first if the machine lacks it. The
verifier's output stays in ``build/model/X.log``.

The figures below come from ``make model`` on the 15-core build machine,
which other jobs shared, so the time varied between runs. A whole run from a
clean ``build/model`` took 2 to 3.5 minutes, the longest while other jobs
kept every core busy.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``messages``
     - 33,217,823
     - 168,005,896
     - 104 to 178 s
   * - ``shard_pipeline``
     - 2,996,308
     - 14,481,498
     - 13 to 26 s

Both report no error, and every ``cover`` statement is reached.

Message model
-------------

The message model holds the restore controller, the front end's input
register, order check and FIFO, the distributor's slot and bank credits, one
slice with its table, bank queues, scheduler and model credits, the credit
returns on ``cr_*`` and the model memory. The clock controller, the host and
the journal source are its environment. Every unit acts in its own rules, so messages
meet in every order. ``ctl_clear`` and ``ctl_abort`` reach the partitions at
once. The controller sees ``st_*`` late, as the values that stood when it
drove its last ``ctl_*`` change, until the status round trip has ended.

.. list-table::
   :header-rows: 1

   * - Item
     - In the model
     - In the design
   * - journal streams
     - 2 (stream 0 sends two page records, stream 1 one)
     - 8
   * - pages
     - 2, in two banks of one slice
     - 8,192 in 4 slices of 8 banks
   * - versions
     - 1 to 3, target 2
     - 16 bits
   * - FIFO entries
     - 1 and the input register
     - 64
   * - staging slots
     - 2
     - 128
   * - bank queue depth
     - 1
     - ``BANK_QUEUE_DEPTH``
   * - model credits
     - 2
     - 8

The source may send a record out of order once per restore, a masked stream
may send, and stream 0 may send one page record after its end record. The
host picks the stream mask (none, stream 0, both) at each start. A restore
may see a ring abort or an early release of ``frz_ack``, the model memory
may hold one credit past any bound and return it later, and a start can
follow the end of the last restore at once.

The model checks the following.

* Ownership: every slot credit, bank credit and model credit is held by
  exactly one party at a time (distributor, bus, queue, ``cr_*`` return,
  picked write, model memory). A return to a full count, a record sent
  without a slot and a bank queue overflow are errors.
* Data: at each normal end, each page holds the newest version not beyond the
  target, and of equal versions the first accepted. A page without such a
  record is not written.
* Order: writes to one page leave in acceptance order.
* Handshake: ``frz_req`` rises only while ``frz_ack`` is low, no write is sent
  before ``frz_ack`` is taken or after ``frz_req`` falls, and nothing of a
  restore is left in flight once it has ended.
* Start: a start is taken only with every model credit home.
* Deadlock: no state outside idle is stuck. A record, a credit or a
  handshake phase moves forward at most once a restore, so a restore has no
  cycle, and every restore therefore ends. Each start chooses whether an
  abort or an early release may come in that restore, so that an abort never
  hides a restore that cannot end by itself. Aborts cannot use a late credit,
  so an abort ends on its own bound.

It leaves out the cycle timing of the front end (the ready register and the
FIFO threshold), the order-check counters, several slices (the slices
share only the FIFO head, and one slice has every credit rule), more than
one record of a page in one bank queue (the pipeline model has two), resets
and the ring. Because slot credits are no more than the bank places, as they
are at the planned depth of 16, the slot credit never blocks alone here.

Pipeline model
--------------

The pipeline model takes one rule for each clock edge, with the inputs of
that cycle chosen freely: a record offered to the distributor when both of
its credits allow, a model credit returned, ``ctl_clear`` and
``ctl_abort``. It holds the distributor's counts and ``dist_*`` register, the
slice input register, the staging slot map, the next-slot register, the
staging buffer, the decision stage with the table word read at edge 6, the
registered decision, one table word of two lanes, the valid bits, the bank
queues, the round-robin pointer, the picks of the last two cycles, the model
credit count and the ``cr_drop`` and ``cr_write`` registers.

Only the stalls and bypasses that :doc:`plan` states are in it.

* Edge 6 writes the staging slot, reads the table word and loads the
  decision stage. A word written at the same edge reads unknown in the
  written lane and the old value in the other lane.
* The decision uses the forward from the record that held the decision stage
  in the cycle before, if that record was applied to the same page, and
  otherwise the valid bit and the stored version. Using an unknown lane is an
  error.
* Edge 7 writes the table, pushes (slot, row) into the bank queue or
  releases the slot with ``cr_drop``. The valid bit is set at edge 8 from the
  registered decision.
* Edge 8 picks round robin among banks that are not empty and not picked at
  either of the two edges before, if a model credit is left, reads the
  staging slot and releases it with ``cr_write``.
* ``ctl_clear`` clears the valid bits and empties the registered decision.
  ``ctl_abort`` stops sends and picks, drops every record at the decision
  stage and discards one queue entry a cycle.

A reference judges every record in arrival order against the latest applied
version of its page, and the model checks that the slice's decision agrees.
It also checks that writes to one page leave in order within a restore and
that no write of a restore follows one of a later restore, that a staging
slot is never written while it holds a record or read and written at one
edge, and ownership of slots, slot credits and bank credits. A clear may come
once the distributor register, the input register and the decision stage are
empty, so records of the last restore can still wait in the queues. That is
earlier than the controller can ever clear, and it makes the clear meet the
valid-bit set of the last applied record.

The sizes are 2 pages in one table word (lanes 0 and 1, banks 0 and 1), 3
versions with target 2, 3 staging slots, 2 entries a bank queue and 2 model
credits. The model leaves out the east output register (a write is checked at
its pick, one cycle before it is valid at the port), the second register on
the credit return link (returns arrive one cycle early, which is the harder
case for slot reuse) and the model memory's 24-cycle bound (credits come back
in any cycle after their write).

Findings
--------

The models found three faults in the specification and one gap, and each
became a decision below.

* Stale status after ``ctl_clear``. :doc:`plan` ends a restore on ``st_*``
  and ``st_credits_home``, but these come back through registers at both ends
  of each link. Right after the clear they still show the last restore's end
  (all ends seen, idle, credits home), so a second restore with the same mask
  ends at once, before any beat. The same applies to ``ctl_abort``, where
  status taken before the last accepted beats could pass the release check.
  The model takes its stale view when ``ctl_abort`` is driven, so it cannot
  show that case, and the decision covers it by the same argument.
* Handshake after an early release. :doc:`interface` lowers ``frz_req``
  only while ``frz_ack`` is high, but an abort by ``frz_ack`` falling must
  lower ``frz_req`` with ``frz_ack`` already low. If the engine waits for
  ``frz_ack`` and the clock controller waits for ``frz_req`` to fall, the
  abort never ends.
* Next staging slot. With the slot for the next arrival picked from the map
  one cycle ahead, the map does not yet show the slot that is being written
  at that edge, so two records in consecutive cycles get the same slot and
  the first record's data is overwritten.
* Clear and valid-bit set at one edge. If the set from the registered
  decision wins over ``ctl_clear``, a page applied in the last cycle of one
  restore stays valid in the next, and its first older record is dropped.
  The controller cannot clear that early, so only a slice testbench can show
  it.
* The one-deep forward, the unknown lane, the credit accounting, the end
  condition of DR-01 and the emptied decision stage of DR-11 hold. Taking
  the forward away, ending on FIFO and model credits alone, or holding the
  forward across bubbles without clearing it each gives a counterexample, so
  the checks are not vacuous.
* The start rule (no start while a model credit is owed) is not needed for
  ownership, data, order or deadlock. With it removed the message model
  passes (51 million states). A late credit is counted in the next restore as
  an ordinary return. The rule is kept, because without it a lost credit
  gives a restore that can end only by abort instead of a refused start.

Decisions
---------

* The controller judges the end condition, the abort release and the credit
  check only on ``st_*`` values that the partitions produced after they took
  the last ``ctl_clear`` or ``ctl_abort``. It ignores ``st_*`` and
  ``st_credits_home`` for the four cycles after the edge at which it drives
  either. That is the round trip through the controller's output register,
  the partition's input register, the cleared state, the partition's status
  register and the controller's input register.
* After ``frz_ack`` falls while ``frz_req`` is high, ``frz_req`` falls when
  the abort ends, although ``frz_ack`` is low. The clock controller is
  expected to wait for that fall before it raises ``frz_ack`` again. The rule
  that ``frz_req`` falls only while ``frz_ack`` is high applies to every other
  end.
* ``frz_ack`` sampled low at the same edge at which the end condition holds is
  an abort.
* An abort taken while the start still waits for an old ``frz_ack`` to fall
  ends the restore at once with ``frz_done``, ``frz_error`` and ``aborted``.
  ``frz_req`` never rises and nothing is cleared.
* An abort taken after ``frz_req`` rose and before ``frz_ack`` waits for
  ``frz_ack`` without a bound, as the handshake requires. The 256-cycle bound
  covers only the model credits, and it starts once every discarded record is
  released, so a picked write has always left by then.
* The slot for the next arrival is picked from the free map with the slot
  written at the same edge removed.
* ``ctl_clear`` wins over the valid-bit set from the registered decision at
  the same edge.
* The registered decision is loaded at every edge, empty when no record held
  the decision stage, and ``ctl_clear`` empties it. A design that keeps the
  last applied record across empty cycles must clear it at ``ctl_clear``.
* ``cr_write`` of a written record is registered at its pick (edge 8), which
  frees its slot at that edge. The staging read address is taken at the same
  edge, and the slot cannot be written again before edge 10.
* Each slice returns at most one ``cr_drop`` and one ``cr_write`` a cycle.
  Records are dropped only at the decision stage, also under abort, and a
  bank queue gives up at most one entry a cycle, to a pick or to an abort
  discard.
* Under abort, records already in ``dist_*`` or the slice input register go on
  to the decision stage and are dropped there.

Bench cases
-----------

Each counterexample that the models gave before the model or the rule was
fixed is a bench case. The expected outcome is that of the specification
with the decisions above.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Name
     - Stimulus
     - Expected outcome
   * - ``restart_same_mask``
     - Restore with stream 0 enabled ends normally. A second start with the
       same mask follows as soon as ``frz_ack`` has fallen, and its first
       page record is offered when ``jin_ready`` rises.
     - ``frz_done`` of the second restore does not rise before its end record
       is accepted and its write has left. No write after ``frz_req`` falls.
   * - ``ack_lost_after_abort``
     - Stream 0 enabled, records queued behind a model port whose credit is
       held low. Abort by ring update, then ``frz_ack`` falls while the
       discards run. The clock controller does not raise ``frz_ack`` again.
       Repeat with ``frz_ack`` falling mid-restore and no ring abort (DR-13).
     - ``frz_req`` falls with ``frz_ack`` low, and ``frz_done``,
       ``frz_error`` and ``aborted`` rise within the abort bound, with
       ``credits_owed`` set for the held port.
   * - ``page_then_end``
     - One page record within the target, its end record in the next cycle
       (DR-01).
     - Exactly one model write, sent before ``frz_req`` falls. ``frz_done``
       rises only after its credit is back.
   * - ``early_abort_short_ack``
     - Abort after ``frz_req`` rises and before ``frz_ack``. The clock
       controller then raises ``frz_ack`` for exactly one cycle.
     - ``frz_req`` falls, ``frz_done`` and ``frz_error`` rise, no beat is
       accepted and nothing is cleared.
   * - ``back_to_back_one_slice``
     - Two page records for one slice in consecutive cycles, pages 0 and 4,
       both within the target and with different data.
     - Two writes, each with its own record's data.
   * - ``same_page_older_next_cycle``
     - Page P at version 2, then page P at version 1 in the next cycle. The
       model found both the shared staging slot and the missing forward
       with this stimulus.
     - One write, with version 2's data. ``filtered`` counts the second.
   * - ``forward_across_restore``
     - Restore A applies page 5 at version 90. Restore B's first record is
       page 5 at version 40 (DR-11).
     - Page 5 is written with version 40's data in restore B.
   * - ``clear_at_valid_set``
     - Slice testbench. A record to page P is applied, ``ctl_clear`` comes at
       the edge that sets its valid bit, and then a record to P at an older
       version arrives.
     - The older record is applied and written.
   * - ``version_order_per_restore``
     - Restore A writes page P at version 2, then a restore with an empty
       mask, then restore C writes page P at version 1.
     - Restore C's write leaves. Write order is checked within a restore
       only, so the scoreboard starts again at each clear.
