Whole sign-off of the closed and the ECO design, and the release run
=====================================================================

Every level was laid out again after the port references changed (commit
d6b23bc, :doc:`hold_correlation`), and the ECO slice was laid out on the
closed slice's final database (commit 6e718ef, :doc:`eco_slice`). Each
configuration then had one whole run, and the released levels a release run
(``signoff run --release``) after the run that wrote their records, since
sign-off compares a release run with the record and will not write it in the
same run.

Closed design
-------------

::

    SIGNOFF PASS sre_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sre_front: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS windlass_sre: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sre_slice``
     - ``sre_front``
     - ``windlass_sre``
   * - setup slack, worst corner (ps)
     - +30.4
     - +62.4
     - +161.4
   * - hold slack, worst corner (ps)
     - +7.1
     - +8.3
     - +12.9
   * - static drop, worst rail
     - 0.374%
     - 0.417%
     - 2.47% (VSS)
   * - power (mW)
     - 64.1
     - 39.7
     - 297.6
   * - mutants caught, all / control
     - 100% / 90%
     - 96.7% / 95%
     - 96.7% / 100%
   * - faults caught
     - 3 of 3
     - 4 of 4
     - 15 of 15

The slice's and the top's figures are from their runs with ``--record`` at
commit f6ef2e6, which wrote their rows of ``runs/signoff.csv``; the runs
before them, on the same layouts, gave the same figures and verdicts.

ECO design
----------

``sre_slice-eco`` passed its whole run and then the release run::

    PASS  frozen       5 of 5 items passed, 88 s
            note: placement: frozen.except allows 68 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sre_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check gives 164 cells added (96 gates and 68 repair buffers), 68
removed, none moved or resized, and 432 nets rerouted. Setup is +26.4 ps at
SS and hold +6.0 ps at SS (+7.1 ps at FF), against +30.4 and +7.1 ps on the
closed slice. Drop and power are unchanged to the third digit.

``sre_front`` passed its release run unchanged from the closed design.

``windlass_sre-eco`` passed every check except ``frozen`` in its first whole
run::

    ERROR frozen       0 of 1 items passed, 15 s
            error run: frozen.start is the final layout itself

The top is unchanged by design: the ECO slice's abstract equals the closed
slice's, so the ECO top's final DEF is the closed top's database written out
again, equal byte for byte. Sign-off's frozen check compares an edited
layout with its start and refuses a start equal to the final layout by
design, so the error was the configuration's and not the command's. At the
time a row ``windlass_sre-eco:frozen`` with a 'tool:' reason went into
``signoff/pending`` and ``make check-eco-top`` compared the two DEFs; that
reason was wrong. The fix (review finding ECO-7) is no frozen table on a level
that the ECO does not edit: ``windlass_sre-eco`` now reads the closed top's
final database as it is, the row and the DEF check are gone, and the release
run of the clean-checkout build passes (run record *Clean-checkout build and
sign-off*).

The same first run showed one mutant of the ECO top surviving that the closed
top's bench catches: a record applied during an abort. Under serial order the
abort-in-flight case's target of 65,535 filtered its records (versions 2000
and up). The ECO testbench now gives that case a target of 32,767, and the
mutant fails ``test=abort`` (commit 682c00c).

Second whole run of ``windlass_sre-eco`` (commit 682c00c), with the pending
row, and its release run::

    SIGNOFF OPEN windlass_sre-eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, record
    SIGNOFF FAIL windlass_sre-eco (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt

Every other check passes under the release bars, ``levels`` included, on the
ECO slice's run. Setup +161.4 ps and hold +12.8 ps, drop 1.62% (VDD) and
2.47% (VSS), power 297.6 mW, coverage 98.5% of lines and 99.3% of branches,
mutants 29 of 30 and 20 of 20 (the survivor is a table read enable stuck
high), faults 2 of 2. The release runs of ``sre_slice-eco`` (on the same ECO
testbench) and ``sre_front`` pass::

    SIGNOFF PASS sre_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sre_front: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks on the ECO design (``make checks-eco``): scan shift through every
chain with the ECO slice's final netlist, reset from X on the ECO RTL, flat
timing in both modes (setup +74 ps at SS, hold +7 ps at FF), port registers
at most 16.7 ps from the mean, summed drop at most 2.886%, compare-path slack
(stored +97.0, filter +186.1, forward +329.7 ps) and the unchanged top (the
DEF check since removed), all pass. On the closed design (``make checks``) the same checks pass, with flat
setup +112 ps and hold +7 ps.
