First whole sign-off of the slice
=================================

We ran the whole sign-off of ``sre_slice`` on its routed layout (layout flow
as committed in a8fea94, final DEF and GDS of that flow) with ``-j 4``. It
took 31 minutes. Every check passed but one, the static drop. The other
failures in the report were only pending rows under which nothing failed any
more, so those rows were removed. The bench, coverage and mutant figures come
from the testbench as it stood during the run, before its last survivor
tests were committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +15.7 ps (func, SS)
   * - Hold slack
     - +1.6 ps (func, FF)
   * - Clock latency, skew, port skew (SS)
     - 268 ps, 40 ps, 14.5 ps
   * - Clock slew at TT
     - 25.4 ps (limit 60)
   * - Placed cells, utilization
     - 22,927, 56.9%
   * - Router violations, DRC violations
     - 0, 0 (15,828 markers of the kinds that stock blocks also show)
   * - Lines and branches covered
     - 100%, 100%
   * - Power at TT on the workload
     - 64.1 mW, of which 59.5 mW in the register files
   * - Static drop
     - 0.842% (VDD), 0.802% (VSS), limit 0.5%

The report's lines for the drop::

    OPEN  ir           0 of 2 items passed, 1155 s
        fail drop/VDD: 0.842 % (at most 0.5), 5.89 mV at u_staging.g_buffer[2].u_buffer.u_macro (54.944, 67.584)
        fail drop/VSS: 0.80243 % (at most 0.5), 5.62 mV at u_staging.g_buffer[2].u_buffer.u_macro (54.944, 67.2)
        note: static, with ideal supplies: VDD over its 48 pin shapes on M6; VSS over its 48 pin shapes on M6

The worst point is a staging register file in the north row, where the
register files draw most of the slice's current and are fed only from the
M6 pins at the partition edge through the M5 and M6 straps. The fix is a
denser strap pitch over the register-file columns, or straps across the
macros, and a second run. Hold at FF (+1.6 ps) is thin, and flat timing at
the top may take 4 to 6 ps of it.

Not run at this level: the record of the figures (``--record``), which the
next whole run writes.

Front end
---------

The whole sign-off of ``sre_front`` on its routed layout (same commit) took
about 20 minutes and failed on two real items. The structure check found 14
unread inputs, ``jin_hdr[63:50]``, which the specification reserves and
ignores, so they are now listed with that reason. The static drop is 1.20%
on VDD and 1.19% on VSS at the header register file, against 0.5%; like the
slice, the macro column needs denser straps. Setup is +26.8 ps and hold
+8.3 ps; every other check passed.
