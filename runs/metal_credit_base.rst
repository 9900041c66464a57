Credit run on release 1.0
=========================

Release 1.1 clears each slice's ``credit_error`` in the cycle that loads the
status snapshot, where release 1.0 keeps it until a core reset. The release
1.1 testbench (the ECO testbench with ``eco/credit_error_capture.patch``) was
run with ``+test=credit_hold`` against release 1.0's RTL (``make
bench-metal-base``). The run must fail there and pass on release 1.1's RTL,
or its credit case would not show the new rule. The sources were the working
tree on top of commit d8e612a.

It fails in both simulators. The first lines, from the four-state simulator:

.. code-block:: text

   BENCH FAIL 60917410: status before restore B: status slice 0 credit_error reads 1, expected 0
   BENCH FAIL 66397410: MO-3 capture 0, the first after restore B (MO-4): status slice 2 credit_error reads 1, expected 0
   BENCH FAIL 71597410: MO-3 capture 1: status slice 0 credit_error reads 1, expected 0
   BENCH FAIL 102797410: MO-3: surplus on port 0 setting the bit -2 edges from the load edge read by 4 captures, expected exactly one
   BENCH FAIL 102797410: MO-3: surplus on port 2 setting the bit 0 edges from the load edge read by 4 captures, expected exactly one
   BENCH FAIL credit_hold: 31 of 461613 checks failed

The cause is the rule, as intended. Release 1.0 never clears the bit at a
capture, so every surplus is read again by each capture after the one that
reports it. The first failure is the surplus at the first edge after a core
reset, which the first capture after the reset reads correctly and the next
one reads again. From there each capture of the MO-3 case shows the surpluses
of all earlier captures, and every surplus is read by two to four captures
instead of one.

The delay from a sampled credit to the bit, which the run measures at the
ports before its case, is 1 edge on both releases, so the placement of the
surpluses is the same in both runs. The DR-04 part of the run, before the
new case, passes on release 1.0.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=credit_hold``, four-state simulator
     - Verilator
   * - release 1.0
     - fail, 31 of 461,613 checks
     - fail, 31 of 461,660 checks
   * - release 1.1
     - pass, 461,613 checks
     - pass
   * - release 1.1, load clears the bit over a surplus in the same cycle
       (fault ``metal_clear_wins``)
     - fail, 2 checks: the surplus in the load cycle is read by no capture
     - fail, 2 checks
   * - release 1.1, bit cleared at the restore's clear (fault
       ``metal_clear_at_restore``)
     - fail, 25 checks, the first the MO-4 surplus
     - fail, 25 checks

On release 1.0 the drain run of the same testbench also fails (1 of 86,860
checks: its second status read after the surplus reads the bit high), and so
does the core reset run (1 of 293,118: the capture after the one that reads
the surplus at the reset exit). ``make bench-metal-base`` runs the credit run
alone, so these two were run by hand. All twelve runs pass on release 1.1
(``make bench-metal``).

Not run here: sign-off's coverage, mutants and gatesim on release 1.1, and
the two faults through sign-off itself. The faults were applied to copies of
``build/metal/src`` by the same patch command that sign-off uses.
