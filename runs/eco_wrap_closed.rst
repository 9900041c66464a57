Wrap run on the closed design
=============================

The ECO testbench (the closed testbench with ``eco/wrap_test.patch``) was run
with ``+test=wrap`` against the closed RTL, which compares versions as plain
unsigned numbers (``make bench-eco-closed``). The run must fail there and pass
on the ECO RTL, or it would not show the serial compare at all.

It fails in both simulators:

.. code-block:: text

   BENCH FAIL 10803750: port 0: page 0 written at edge 8644 with the record accepted at edge 8635 while the one accepted at edge 8633 is unwritten
   BENCH FAIL 11060000: restore 1 ended at edge 8849: 101 writes missing
   BENCH FAIL 11060000: restore 1 ended at edge 8849: 73 pages differ from the reference image
   BENCH FAIL 16281250: port 0: unexpected write to page 548 at edge 13026 (data 00020005e224dff1...)
   BENCH FAIL 16476875: wrap restore with the target at 65530: case 1, page 548 written with version 5, expected none
   BENCH FAIL 16476875: wrap restore with the target at 65530: case 2, page 584 written with version 32762, expected none
   BENCH FAIL wrap: 123 of 29877 checks failed

The cause is the order, as intended. With the target at 100 the closed filter
drops 65,534 and 65,535 as beyond the target, where the serial order puts
them before it and applies them, so the writes that the model expects for
them never come. With the target at 65,530 it applies 5 and 32,762, which lie
after the target in serial order (32,762 is exactly 32,768 after it). With
the target at 40,000 it applies 7,232 and 0 for the same reason.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=wrap``, four-state simulator
     - Verilator
   * - closed (unsigned compare)
     - fail, 123 of 29,877 checks
     - fail, 146 of 29,611 checks
   * - ECO (serial compare)
     - pass, 30,059 checks
     - pass
   * - ECO with the closed filter instance (operands not swapped)
     - fail, 68 checks, all on pages sent a record 32,768 from the target
       and in the slice counters that count those records
     - fail (sign-off fault, both ECO configurations)
   * - ECO with the forward compare left unsigned
     - fail, 41 checks
     - not run
   * - ECO with the stored compare left unsigned
     - fail, 69 checks
     - not run

The last two rows are copies made by hand under ``build/eco/`` and are not
kept as faults. The random fourth restore draws its target from the seed, so
the check counts move with changes elsewhere in the testbench.
