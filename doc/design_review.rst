Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below was shown with
a concrete case, and the plan was fixed before the RTL was written. A second
reading of the plan raised the four cases R2-1 to R2-4, which were settled in
the specification in the same way. Each row names the bench run or the layout
run that covers it, with its result on the RTL as committed.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A page record followed at once by its end record. The end record is
       seen while the page record is still on the distribution bus, so the
       restore would end before its write leaves.
     - serious
     - The restore ends only when the front end's input register and FIFO are
       empty, every slot credit is home and every model credit is home.
     - bench ``test=drain``, passes. Fault ``dr01_end_early`` fails it.
   * - DR-02
     - Core reset after one ring update. The core's copy of the toggle clears
       and the old update is seen again, starting a restore nobody asked for.
     - serious
     - The core's copy of the toggle follows the synchronized toggle during
       reset and 3 cycles after it.
     - bench ``test=core_reset``, passes. Fault ``dr02_toggle_replay``
       fails it.
   * - DR-03
     - Core reset with writes in flight, after which the model memory returns
       the old credits and the count overflows.
     - serious
     - The model memory is reset with ``rst_n`` and owes nothing after it. A
       credit that was not owed is ignored and flagged.
     - bench ``test=core_reset``, passes. Fault ``dr03_surplus_credit``
       fails it.
   * - DR-04
     - A model credit line held low blocks a slice, and an abort waits for it
       forever.
     - serious
     - Abort discards queued records and waits at most 256 cycles for model
       credits, then ends with ``frz_error`` and ``credits_owed``.
     - bench ``test=credit_hold``, passes. Fault ``dr04_abort_waits`` fails
       it.
   * - DR-05
     - A masked stream's record is applied, and a beat taken after the last
       end record is written after ``frz_req`` falls.
     - serious
     - Records of masked streams and after their stream's end are dropped,
       counted and flagged. ``jin_ready`` falls with the last enabled end
       record.
     - bench ``test=journal``, passes. Fault ``dr05_masked_stream`` fails
       it.
   * - DR-06
     - Partition power pins on M6 and top straps on M8 are both horizontal,
       so some slice instances would not be joined.
     - serious
     - Vertical M7 straps at the top over every partition and the top's rows.
     - top ``signoff`` grid and ir (each slice instance joined; drop 1.62% VDD,
       2.47% VSS), passes. Fault ``dr06_no_m7_straps`` (no M7 straps in the
       top's final DEF) fails grid.
   * - DR-07
     - Macro current over the front end drops the top's grid past its share.
     - serious (estimate)
     - 2.5% at the top and 0.5% in each partition, bumps fed as points across
       the pad.
     - ``signoff`` ir at each level (top 2.47%, slice 0.375%, front end
       0.417%) and ``check-ir-sum`` (at most 2.89%), passes. Fault
       ``dr07_cut_m8_straps`` (no M8 straps over the front end's height)
       fails ir at the top, and ``ir_sum_over`` fails ``check-ir-sum``.
   * - DR-08
     - The front end's cells and five macros do not fit 45 x 120 um.
     - serious
     - Front end about 45 x 145 um, macros in one column, outline from the
       measured area.
     - floorplan check at placement: 25.65 x 140.4 um at 52.1%, passes.
       Fault ``dr08_front_outline`` (120 um high) fails the utilization of
       ``check-targets``.
   * - DR-09
     - An end record after a gap in its stream is dropped as out of order and
       the restore never ends.
     - minor
     - An end record always marks its stream's end and flags a wrong ``seq``.
     - bench ``test=journal``, passes
   * - DR-10
     - Writing back a captured image restarts a restore.
     - minor
     - Command bits capture 0. A start while a restore runs is ignored and
       flagged.
     - bench ``test=ring_reset`` (capture and write back), passes
   * - DR-11
     - Restore B is judged against the version forwarded from restore A.
     - minor
     - The forward comes only from the record that held the decision stage in
       the cycle before, and the clear empties that stage.
     - bench ``test=merge``, passes
   * - DR-12
     - ``BANK_QUEUE_DEPTH`` of 32 does not fit an outline sized for 16.
     - minor
     - The depth chosen at the first synthesis is frozen with the outline.
     - ``make bench-depths``: 1000 records per 1000 cycles at depths 8 and 32;
       depth 32 frozen
   * - DR-13
     - ``frz_ack`` falls mid-restore and the slices keep writing while the
       emulated clocks run.
     - minor
     - ``frz_ack`` falling while ``frz_req`` is high is an abort.
     - bench ``test=abort``, passes
   * - R2-1
     - An abort suppresses a write that already took a model credit. The
       credit never returns and the next restore never ends.
     - serious
     - An abort stops new picks from the cycle before edge A+2 but lets a
       picked write leave. A start is refused while a model credit is owed.
     - bench ``test=credit_hold`` (refused start until a core reset) and
       ``test=abort``, pass. Fault ``r21_abort_drops_write`` fails
       ``test=abort``.
   * - R2-2
     - An abort ends on model credits alone while a slice is still discarding
       its queue, and a quick restart mixes old and new records.
     - serious
     - An abort ends only when the front end is empty and every slot and bank
       credit is home, then waits for model credits.
     - bench ``test=abort`` (slice 2 full, restart at ``frz_done``), passes.
       Fault ``r22_abort_early_end`` fails it.
   * - R2-3
     - A start written one cycle before core reset ends is still taken, and a
       synchronizer in each partition could let partitions disagree.
     - serious
     - One crossing, at the top. The copy of the toggle follows for 3 cycles
       after reset.
     - bench ``test=core_reset``: an update during reset, and updates that
       the core first samples at the edge at which it leaves reset and at
       the 2 edges before it (discarded), 1 to 4 and 7 edges after it
       (taken), passes. Fault ``r23_no_reset_window`` fails it.
   * - R2-4
     - An abort before ``frz_ack`` drops ``frz_req`` in mid-handshake and the
       clock controller stays frozen.
     - serious
     - Four-phase handshake: ``frz_req`` falls only while ``frz_ack`` is high.
     - bench ``test=abort`` (abort before ``frz_ack``), passes. Fault
       ``r24_req_drop_early`` fails it.

The serial-arithmetic ECO
-------------------------

The plan's section on the ECO was reviewed in the same way, against the
requirements, the plan and the design as it stood at RTL freeze. The findings
were fixed in the plan before the ECO was made.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The 100 ps kept for the ECO is measured only on paths that start at
       ``applied_last``. The compares are side inputs of those paths, so that
       figure stays at 231 ps while the paths that the ECO lengthens (table
       read data through the stored compare to the write enable, and the
       filter and forward compares) have no slack on record beyond the
       slice's +30 ps.
     - serious
     - The ECO's timing room is the slack through the three compare
       instances, measured on the closed slice first and kept positive with
       the slice's margin after the ECO.
     - ``make check-compare-slack``: stored compare +172.5 ps closed,
       +97.0 ps after the ECO (filter +186.1, forward +329.7), passes
   * - ECO-2
     - Three compare instances change and the spare pool holds about one.
       The final database is filled and the ECO round locks every instance,
       fillers included, so new cells cannot be legalized, and deleting
       fillers fails the frozen placement item.
     - serious
     - Fillers are removed only around the shard, only new cells are
       legalized, only touched nets are routed and repaired, and the block is
       filled again. Fillers and replaced cells are listed under
       ``frozen.except`` with the reason.
     - ``frozen`` at ``sre_slice-eco``: 164 cells added, 68 removed, none
       moved, 432 nets rerouted, passes
   * - ECO-3
     - A goal on the loop slack names a figure that sign-off never measures,
       so ``goals`` fails and ``sre_slice-eco`` can never pass.
     - serious
     - Goals only on figures that the run gives (the frozen check's). The
       slack stays in a project script.
     - ``goals`` at ``sre_slice-eco``, on the frozen check's figures, passes
   * - ECO-4
     - Target 100, page holding 90, record 32,868 (32,768 from the target).
       A filter that keeps the old operand order passes it, newest wins drops
       it anyway (32,778 from 90), and the wrap run passes with the fault in.
     - serious
     - Records 32,768 from the target go to pages with no valid version. The
       stored compare's limit is tested with a stored T - 32,767 and a record
       at T.
     - the wrap case (in bench ``test=journal`` of the ECO testbench, and
       alone as ``test=wrap``), and the fault with the old filter instance in
       both ECO configurations
   * - ECO-5
     - ``frozen.start`` names the router's final database, which sign-off
       cannot read, so ``frozen`` fails at both ECO levels.
     - serious
     - The start is each level's closed final DEF.
     - ``frozen`` at ``sre_slice-eco``, from the closed final DEF, passes.
       ``windlass_sre-eco`` has no frozen table since ECO-7.
   * - ECO-6
     - Synthesis names only registers and clock gates, so the ECO script
       cannot find the replaced compare cells by name.
     - minor
     - Each cone is found by tracing back from the named registers and macro
       pins.
     - ECO stage report: 183 end points traced to 4 cut points, 96 gates
       added and 68 removed
   * - ECO-7
     - The ECO does not edit the top, so the top's final DEF is the closed
       one. With a ``[frozen]`` table at ``windlass_sre-eco`` sign-off refuses
       the check ('frozen.start is the final layout itself'), the level stays
       OPEN and its release run fails. This showed in the release run, after
       ECO-5 had given both levels a frozen table.
     - serious
     - A frozen table only on a level that the ECO edits.
       ``windlass_sre-eco`` reads the closed top's database as it is, with
       the ECO slice's views and GDS.
     - release run of ``windlass_sre-eco``, without a frozen table since
       commit a622535: SIGNOFF PASS on the clean-checkout build of that
       commit (run record *Clean-checkout build and sign-off*)

The metal-only ECO (release 1.1)
--------------------------------

Release 1.1 clears each slice's ``credit_error`` when the status is captured
instead of at core reset alone, as a metal-only change of release 1.0's
slice. The plan's section on it was reviewed in the same way, against the
requirements, the plan and release 1.0 as it landed, and the findings were
fixed in the plan. The bench results are those of ``make bench-metal`` and
``make bench-metal-base`` (run record *Credit run on release 1.0*).

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - A stage built like the serial-arithmetic one cuts the bit's D net. The
       old driver then loads nothing and is removed, a new gate is made whose
       master matches no free spare, and repair and legalization buffer and
       move cells. ``base_layers`` fails, and the change would need new base
       masks.
     - serious
     - The stage wires spare gates into the bit's existing feedback and runs
       no legalization, fill or repair. It stops if any instance would be
       created, removed, resized or moved.
     - ``frozen`` at ``sre_slice-metal`` with its goals of 0 cells added,
       removed, moved and resized: 0, 0, 0 and 0 with 6 nets rerouted, frozen
       5 of 5 and goals 7 of 7 in the whole runs of the clean checkouts of
       commits d7e99ea and 6a91d49
   * - MO-2
     - The bench expects ``credit_error`` to stay high from the drain run's
       surplus credit until a core reset. On release 1.1 the capture after
       the one that reports the error reads it low, so a correct design
       fails the drain run.
     - medium
     - The patch moves the bench's expectation to the new rule, and the
       status table's row for the bit with it.
     - bench ``test=drain`` on release 1.1, which reads status twice after the
       surplus (high, then low), passes. It fails on release 1.0's RTL.
   * - MO-3
     - The case first planned put a surplus in the first cycle after the
       clear. A design in which the clear wins sets the bit there as well, so
       the one new rule, that a surplus in the load cycle counts, was never
       tried.
     - medium
     - One surplus a capture in successive captures, with the bit set at
       every edge from the first one that samples ``ring_capture`` high to 4
       after the load edge, and no ring reset. Each must be reported by
       exactly one capture.
     - bench ``test=credit_hold`` on release 1.1, passes. Fault
       ``metal_clear_wins`` fails it: the surplus in the load cycle is read by
       no capture.
   * - MO-4
     - With the bit cleared at the restore's clear: restore A ends clean, the
       ring pass that starts restore B captures 0, a surplus arrives while
       ``frz_req`` waits for ``frz_ack``, and B's clear erases it before any
       capture.
     - medium
     - The bit is cleared in the cycle that loads the status snapshot, so
       every error is reported by exactly one capture. The two stated losses
       are a ring reset between a capture and the end of its shift, and a
       capture during a ring reset.
     - bench ``test=credit_hold`` on release 1.1, with a surplus 20 cycles
       after ``frz_req`` rises and ``frz_ack`` held back 200 cycles, passes.
       Fault ``metal_clear_at_restore`` fails it.
   * - MO-5
     - The frozen start is release 1.0 as make rebuilds it. A tool or script
       change that moves one cell moves the start with it, so
       ``base_layers`` still passes while the 1.1 GDS needs new base masks.
     - medium
     - A fingerprint of each level's 1.0 base layers is committed with its
       generator. The metal stage and ``make signoff`` fail when a rebuild
       differs from it.
     - the base-layer fingerprint check (``make check-fingerprint``) passes
       on release 1.0's slice (160,198 instances). It fails on a copy of that
       DEF with one filler moved by one site, the change of the fault
       ``fingerprint_filler_moved``.

The 1 GHz speed grade
---------------------

The plan's section on the 1 GHz speed grade was reviewed before its work
started, by one reader with the requirements, the plan and release 1.1 as
it landed, testbench and constraints included. Its findings were fixed in
the plan. SG-5 concerns what is already released: the bench had run at one
clock ratio only. Every run named below passed on a clean checkout of
commit c7a26c9 (run record *The 1 GHz grade: first pass to closure*).

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The plan allowed register stages within the latency room, but the
       locked bench is cycle-exact. A stage on ``dist_*`` in the spine makes
       an isolated record take 10 cycles, so the latency run fails, and it
       moves the record accepted 5 edges before an abort past the abort, so
       the abort run reads its slice's ``applied`` one low.
     - serious
     - The grade keeps every cycle count of release 1.1 and adds no register
       stage. RTL changes only move logic across existing registers or
       re-encode it. Closure comes first from the cells and from useful skew.
     - the locked bench's twelve runs on the grade's RTL and netlists, in
       sign-off at each of the grade's levels
   * - SG-2
     - The link split rested on the early estimates (100 ps at each end,
       350 ps of wire). The routed design needs about 249 ps at the slice's
       ``dist_valid`` input and 213 ps at the front end's outputs, so a
       1:2:1 split of the rest fails the slice's clock gate check by 36 ps,
       and the ``ctl_*`` links to slice 0 (about 290 um from the north strip)
       would need about 565 ps.
     - serious
     - The split is made from measured shares and from the top's measured
       time on every link. A link that cannot fit gets a duplicate register
       near its far end (:doc:`budgets`, *The 1 GHz speed grade*). The
       measurement on release 1.1 reads 249.5 and 217.0 ps at the ends and
       at most 342.0 ps on the top, and every link between partitions fits
       275 / 450 / 275 ps. Five pass-through ports took more than that
       derivation gives them on release 1.1's layouts, and the grade's
       layouts, repaired against it, meet it.
     - ``runs/link_budgets_1ghz.rst``, then sign-off's ``slack`` at the
       three levels of the grade and the flat timing across them
   * - SG-3
     - The ``ring_capture`` multicycle of 9 cycles covers 11.25 ns at
       1.25 ns but only 9 ns at 1.0 ns, less than the ring's 10 ns input
       delay, so every level fails setup on ``ring_capture`` by about 1 ns.
     - minor
     - The multicycle is derived from the period (11 cycles at 1.0 ns), and
       every exception that counts core cycles follows the period. The
       snapshot still loads within about 15 ns, inside the 20 ns capture
       cycle.
     - sign-off's ``slack`` and ``exceptions`` at the grade's levels, and
       the credit run's capture sweep at 1.0 ns
   * - SG-4
     - If the model memory's 24-cycle credit return were amended to its
       30 ns at 1 GHz, eight credits over a 32-cycle turnaround carry
       exactly a slice's 0.25 writes a cycle with no margin. The bench draws
       returns from 1 to 24 cycles, so it would not see it.
     - serious if amended
     - The model memory must return each credit within 24 cycles of the
       1 GHz clock (24 ns), a requirement that the chip takes on. Credits and
       the bench stay as they are.
     - the workload run at the grade's period, and the integration notes
       (*The 1 GHz grade*)
   * - SG-5
     - The ring is asynchronous to the core, but every bench run used a
       1.25 ns core clock. Release 1.1's bench at 1.0 ns fails
       ``ring_reset`` (the restore across a ring reset shows no end within
       40,000 cycles, with no write missing) and ``journal`` (the capture
       window case reads one slice's ``filtered`` one low).
     - serious
     - Each failure traced to its cause, all three in the bench: a clock
       that drifted at periods with no whole-picosecond half, a restore end
       counted after it had come, and a capture driven before the counters
       had the filtered records. Fixed in the bench with no check removed;
       the interface page states when the counters count a record
       (verification page, *Core-period sweep*).
     - ``make check-periods``: the twelve runs of the closed design,
       release 1.0 and release 1.1 at 15 core periods from 0.90 to 1.40 ns.
       It failed 57 of 540 runs on the bench of commit 978c9e5 and passes
       540 of 540 on commit 0b8d718 (run record *Core-period sweep*)

Power recovery on the 1 GHz grade (release 2.1)
-----------------------------------------------

Release 2.1 gates the read and write clocks of every register file of the
1 GHz grade with its own ports' enables. The plan's section on it was
reviewed in the same way, by one reader with the requirements, the plan,
release 2.0 as it landed and the power split of its sign-off runs, and the
findings were fixed in the plan. PR-0 was found before the reading, when
the workload's power was first split. The results below are from release
2.1's whole sign-off runs of the layouts of commit 81993f2, where every level
gave SIGNOFF PASS (run record *Release 2.1*). The planted faults of PR-3
were each seen to fail the merge run of release 2.1's bench target with
their expected message.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-0
     - The plan, the README and the integration notes said that each
       register file is taken at 3 mW (3.75 mW at 1 GHz). Sign-off adds
       that figure to the register file's own Liberty power, 5.38 mW of
       clock-pin energy at 1 GHz and 0.13 mW of leakage, so each is counted
       at about 9.3 mW (about 7.4 mW at 800 MHz). The figures are
       pessimistic, which is safe for the drop, but every release's power
       row misstated what was counted.
     - medium
     - The plan, the README and the integration notes state what sign-off
       counts, with release 2.0's power split by group from the whole
       sign-off runs of a clean checkout of commit aa258e9 (:doc:`plan`,
       *Power at the workload*). Release 2.1's limits say that the figure
       is added.
     - sign-off ``power`` figures by group in the run records of release
       2.0 (*The 1 GHz grade: first pass to closure*) and release 2.1
       (*Release 2.1*): release 2.1's slice 39.27 mW (register files
       33.74 mW against release 2.0's 74.11 mW), front end 35.92 mW, top
       194.7 mW
   * - PR-1
     - The clock stage takes every register file's ``rclk`` and ``wclk``
       off the tree and hangs each on a buffer beside the nearest leaf of
       the net it was on. Behind a gate that net is the gate's output,
       which drives no register, so the stage stops with "no leaf ...
       drives a register". Patched to take the leaf of ``clk`` instead, it
       would put both pins on one ungated buffer, and the layout would lose
       the gating.
     - serious
     - The step moves to the gates (``flow/lib/clock_tree.tcl``). Each
       gate's CLK pin is taken off before the tree is built and connected
       after it beside the nearest leaf, on the same branch, where the
       register file's buffer stood. The stage stops if a gate drives more
       than one pin, so each macro clock pin stays on its own gate.
     - the clock stage of both partitions, which writes each gate's place
       (``clock tree: GATE (MASTER) on NET beside LEAF``), the equivalence
       of the final netlists with release 2.1's RTL (``make
       equiv-1ghz-lp``), and sign-off ``power``, in which a lost gate shows
       as release 2.0's power: the stage placed 16 gates in the slice and 10
       in the front end, each level's final netlist is equivalent to its
       RTL, and the register files' power fell as above
   * - PR-2
     - The wrapper's gate is an ICGx1, which repair does not resize. Into a
       register file's clock pin (about 28 fF) it takes about 201 ps with
       399 ps of slew at SS, against the 320 ps slew limit and the front
       end's +51.1 ps on the FIFO read. In a trial layout of release 2.0's
       RTL with ICGx1 gates in the wrappers (not kept), the tree put a
       BUFx12f after each gate, so slew passed, but the front end's setup
       fell from +50.0 to +32.5 ps.
     - medium
     - A stronger master, ``ICGx4_ASAP7_75t_L``, named in both partitions'
       release 2.1 settings and swapped in by the clock stage. Each gate is
       placed at its register file's leaf, every enable is budgeted
       against its gate's earlier clock (enable setup 42 to 69 ps at SS),
       and two gates open on an earlier superset of their port's enable:
       the FIFO's read gate on ``!abort && head_occupied``, and the table's
       write gate on the decision stage holding a record of its table.
     - sign-off ``slack`` and ``electrical`` at ``sre_slice-1ghz-lp`` and
       ``sre_front-1ghz-lp``, with the register-file read class against
       release 2.0's +103.3 and +51.1 ps in run record *Release 2.1*:
       both pass, the reads at +126.8 ps (slice) and +52.3 ps (front end),
       the gate enables at +171.3 and +59.2 ps
   * - PR-3
     - The new check rows would go into the internal checks file, which the
       bench targets of the closed design and releases 1.0 to 2.0 also
       bind. A row on a new gate does not elaborate there, and a row on a
       macro clock fails them, because their clocks run in every cycle. No
       target ran the internal checks on a grade's sources, so a planted
       fault with a gate forced open had no command.
     - medium
     - The rows come into release 2.1's copy of the checks through its
       patch, which may touch ``rtl/`` and the internal checks alone
       (``make sources-1ghz-lp`` fails otherwise). ``make bench-1ghz-lp``
       runs release 1.1's twelve runs on release 2.1's sources at 1.0 ns
       with them. The scan side of a gate is left to the flow's tree
       checks, which fail on an SE pin that ``scan_en`` does not reach.
     - ``make bench-1ghz-lp``, twelve runs: 12 passed on commit ef237a6.
       Faults
       ``lp_table_write_gate_open`` (slice and top), ``lp_table_read``
       (slice and top), ``lp_table_read_any_part`` (slice), and
       ``lp_fifo_read_gate_open``, ``lp_fifo_read_gate_narrow``,
       ``lp_fifo_gate_scan_en`` and ``power_output_gate`` on release 2.1's
       copy (front end): each was seen to fail the merge run with its
       expected message
   * - PR-4
     - "37 gates" contradicted "each clock by its own port's enable": 37
       register files with two clocks each need 74 gates, or 42 where the
       staging and FIFO files share their enables. One gate for each file
       would pulse both staging clocks whenever either port acts.
     - minor
     - One gate on each macro clock pin and none shared: 74, of which 16
       are in each slice and 10 in the front end (:doc:`plan`, *Release
       2.1*).
     - the power-intent rows of release 2.1, one for each gate (74), in
       :doc:`interface` (*Power intent*) and in release 2.1's internal
       checks, which ``make bench-1ghz-lp`` runs: 12 of 12 runs pass
   * - PR-5
     - The lower drop comes from the idle half of the workload run. During
       a restore the FIFO's clocks still open in every cycle, so its
       register files draw as much as in release 2.0, and the run's
       average understates the drop during a restore. No limit fails.
     - minor
     - The plan, the integration notes and the record of the drop maps say
       so.
     - sign-off ``ir`` at the three levels of release 2.1 and the
       drop-map record (run record *Release 2.1*): every level passes, the
       top at 0.68% VDD and 0.55% VSS against 1.38% and 1.11% in release
       2.0
