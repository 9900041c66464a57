Testbench on the RTL
====================

The top-level testbench has twelve runs, written from the specification and
checked against the reference model. All twelve pass on the RTL in both
simulators, and the sign-off command's bench check passes at every level.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figure
   * - ``test=workload``
     - pass
     - ``FIGURE records_per_kcycle 1000``
   * - ``test=latency``
     - pass
     - ``FIGURE latency_cycles 9``
   * - ``merge``, ``journal``, ``drain``, ``storm``, ``core_reset``,
       ``ring_reset``, ``abort``, ``credit_hold``, ``random`` (two seeds)
     - pass
     - 

The twelve runs take 30 s together in Verilator and 18 s in the four-state
simulator.

During development one failure was the bench's own: it placed a probe credit
one edge early, inside the core reset. Once that was corrected, the design
ignored a credit at the last reset edge and flagged one at the first edge
after reset, as the specification says.

Faults at the ports
-------------------

Seven faults were planted in a wrapped copy of the top and every one failed
the bench: a dropped write, a flipped data bit, a wrong bank, ``frz_error``
stuck low, a corrupted ``ring_so`` bit, a late ``frz_done`` and ``jin_ready``
high during reset.

Mutants
-------

A mutant run on the top configuration caught 26 of 30 drawn mutants (the bar
is 26) and 20 of 20 in control logic (bar 14). The four survivors were the
ingress occupancy count, a slice's apply decision during an abort, a status
snapshot's reset, and a table macro's read enable. Better tests for them are
the next bench work.

Queue depth range
-----------------

``make bench-depths`` runs the workload and the storm on copies of the RTL
with ``BANK_QUEUE_DEPTH`` at 8 and at 32, the ends of the accepted range.
Both give ``FIGURE records_per_kcycle 1000``, so throughput holds across the
range (DR-12). The same runs at a depth of 2, outside the range, gave 977
and failed, which shows that the check can fail.
