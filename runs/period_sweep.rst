Core-period sweep
=================

``make check-periods`` (checks/periods.mk, checks/period_sweep.py) runs each
of the twelve bench runs of the closed design, release 1.0 and release 1.1
at core periods from 0.90 to 1.40 ns in steps of 0.05 ns and at 0.937,
1.013, 1.237 and 1.333 ns, which drift against the 20 ns ring clock: 540
runs, each judged as the bench target judges a run. The tables below are the
summary that the script writes, copied unchanged.

The bench before the fix
------------------------

Clone of commit 978c9e5 with the sweep's three files (checks/periods.mk,
checks/period_sweep.py and the Makefile's include) added and nothing else
changed, ``make check-periods SWEEP_JOBS=14``, 2026-12-23. The sweep fails:
57 of 540 runs. The causes are in the verification page (Core-period sweep).

.. code-block:: text

   core-period sweep: 540 runs, 483 passed, 57 failed, 140 s with 14 jobs

   closed: run against core period (ns); . passes, F fails
                         0.90   0.95   1.00   1.05   1.10   1.15   1.20   1.25   1.30   1.35   1.40  0.937  1.013  1.237  1.333
   test=workload            .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=latency             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=merge               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=journal             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=drain               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=storm               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=core_reset          .      .      .      .      .      .      .      .      .      .      .      F      F      F      F
   test=ring_reset          F      F      F      F      F      .      .      .      .      .      .      F      F      .      .
   test=abort               .      .      .      .      .      .      .      .      .      .      .      F      F      F      F
   test=credit_hold         .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=1       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=2       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   seconds, all runs       50     51     49     46     46     39     39     36     37     35     38     54     52     38     34

   release-1.0: run against core period (ns); . passes, F fails
                         0.90   0.95   1.00   1.05   1.10   1.15   1.20   1.25   1.30   1.35   1.40  0.937  1.013  1.237  1.333
   test=workload            .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=latency             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=merge               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=journal             .      .      F      F      F      F      .      .      .      .      .      .      F      .      .
   test=drain               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=storm               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=core_reset          .      .      .      .      .      .      .      .      .      .      .      F      F      F      F
   test=ring_reset          F      F      F      F      .      .      .      .      .      .      .      F      F      .      .
   test=abort               .      .      .      .      .      .      .      .      .      .      .      F      F      F      F
   test=credit_hold         .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=1       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=2       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   seconds, all runs       51     46     45     43     39     38     40     36     39     35     34     45     47     44     35

   release-1.1: run against core period (ns); . passes, F fails
                         0.90   0.95   1.00   1.05   1.10   1.15   1.20   1.25   1.30   1.35   1.40  0.937  1.013  1.237  1.333
   test=workload            .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=latency             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=merge               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=journal             .      .      F      F      F      F      .      .      .      .      .      .      F      .      .
   test=drain               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=storm               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=core_reset          .      .      .      .      .      .      .      .      .      .      .      F      F      F      F
   test=ring_reset          F      F      F      F      .      .      .      .      .      .      .      F      F      .      .
   test=abort               .      .      .      .      .      .      .      .      .      .      .      F      F      F      F
   test=credit_hold         .      .      .      .      .      .      .      .      .      .      .      F      F      F      F
   test=random,seed=1       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=2       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   seconds, all runs       54     55     53     53     46     43     43     43     39     38     37     54     50     38     39

   FAIL  closed  test=abort  0.937 ns: BENCH FAIL 22383963: abort in flight: update first sampled at edge 23836, aimed at 23862 (bench)
   FAIL  closed  test=abort  1.013 ns: BENCH FAIL 22477026: abort in flight: update first sampled at edge 22192, aimed at 22170 (bench)
   FAIL  closed  test=abort  1.237 ns: BENCH FAIL 22732775: abort in flight: update first sampled at edge 18335, aimed at 18350 (bench)
   FAIL  closed  test=abort  1.333 ns: BENCH FAIL 22853421: abort in flight: update first sampled at edge 17106, aimed at 17118 (bench)
   FAIL  closed  test=core_reset  0.937 ns: BENCH FAIL 40460630: frz_req rose at edge 43136 with no start taken
   FAIL  closed  test=core_reset  1.013 ns: BENCH FAIL 40797410: R2-3 toggle first sampled at reset exit -2: toggle sampled at edge 40315 with the reset left at edge 40277, aimed at 40275 and 40277 (bench)
   FAIL  closed  test=core_reset  1.237 ns: BENCH FAIL 41680984: frz_req rose at edge 33669 with no start taken
   FAIL  closed  test=core_reset  1.333 ns: BENCH FAIL 42101040: frz_req rose at edge 31561 with no start taken
   FAIL  closed  test=ring_reset  0.90 ns: BENCH FAIL 52417350: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  closed  test=ring_reset  0.937 ns: BENCH FAIL 53957043: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  closed  test=ring_reset  0.95 ns: BENCH FAIL 54437375: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  closed  test=ring_reset  1.00 ns: BENCH FAIL 56456500: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  closed  test=ring_reset  1.013 ns: BENCH FAIL 56936638: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  closed  test=ring_reset  1.05 ns: BENCH FAIL 58477125: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  closed  test=ring_reset  1.10 ns: BENCH FAIL 60497250: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.0  test=abort  0.937 ns: BENCH FAIL 22382087: abort in flight: update first sampled at edge 23836, aimed at 23862 (bench)
   FAIL  release-1.0  test=abort  1.013 ns: BENCH FAIL 22478038: abort in flight: update first sampled at edge 22192, aimed at 22170 (bench)
   FAIL  release-1.0  test=abort  1.237 ns: BENCH FAIL 22752583: abort in flight: update first sampled at edge 18351, aimed at 18366 (bench)
   FAIL  release-1.0  test=abort  1.333 ns: BENCH FAIL 22860091: abort in flight: update first sampled at edge 17106, aimed at 17118 (bench)
   FAIL  release-1.0  test=core_reset  0.937 ns: BENCH FAIL 40439994: frz_req rose at edge 43114 with no start taken
   FAIL  release-1.0  test=core_reset  1.013 ns: BENCH FAIL 40777410: R2-3 toggle first sampled at reset exit -2: toggle sampled at edge 40295 with the reset left at edge 40257, aimed at 40255 and 40257 (bench)
   FAIL  release-1.0  test=core_reset  1.237 ns: BENCH FAIL 41680984: frz_req rose at edge 33669 with no start taken
   FAIL  release-1.0  test=core_reset  1.333 ns: BENCH FAIL 42081030: frz_req rose at edge 31546 with no start taken
   FAIL  release-1.0  test=journal  1.00 ns: BENCH FAIL 37937410: capture with beats taken just after ring_capture: status slice 3 filtered reads 1, expected 2
   FAIL  release-1.0  test=journal  1.013 ns: BENCH FAIL 37957410: capture with beats taken just after ring_capture: status slice 2 filtered reads 1, expected 2
   FAIL  release-1.0  test=journal  1.05 ns: BENCH FAIL 37977410: capture with beats taken just after ring_capture: status slice 2 filtered reads 1, expected 2
   FAIL  release-1.0  test=journal  1.10 ns: BENCH FAIL 38157410: capture with beats taken just after ring_capture: status slice 1 filtered reads 1, expected 2
   FAIL  release-1.0  test=journal  1.15 ns: BENCH FAIL 38217410: capture with beats taken just after ring_capture: status forwarded reads 7, expected 8
   FAIL  release-1.0  test=ring_reset  0.90 ns: BENCH FAIL 52396650: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.0  test=ring_reset  0.937 ns: BENCH FAIL 53937345: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.0  test=ring_reset  0.95 ns: BENCH FAIL 54416475: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.0  test=ring_reset  1.00 ns: BENCH FAIL 56436500: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.0  test=ring_reset  1.013 ns: BENCH FAIL 56917410: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.0  test=ring_reset  1.05 ns: BENCH FAIL 58457175: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.1  test=abort  0.937 ns: BENCH FAIL 22382087: abort in flight: update first sampled at edge 23836, aimed at 23862 (bench)
   FAIL  release-1.1  test=abort  1.013 ns: BENCH FAIL 22478038: abort in flight: update first sampled at edge 22192, aimed at 22170 (bench)
   FAIL  release-1.1  test=abort  1.237 ns: BENCH FAIL 22752583: abort in flight: update first sampled at edge 18351, aimed at 18366 (bench)
   FAIL  release-1.1  test=abort  1.333 ns: BENCH FAIL 22860091: abort in flight: update first sampled at edge 17106, aimed at 17118 (bench)
   FAIL  release-1.1  test=core_reset  0.937 ns: BENCH FAIL 40439994: frz_req rose at edge 43114 with no start taken
   FAIL  release-1.1  test=core_reset  1.013 ns: BENCH FAIL 40777410: R2-3 toggle first sampled at reset exit -2: toggle sampled at edge 40295 with the reset left at edge 40257, aimed at 40255 and 40257 (bench)
   FAIL  release-1.1  test=core_reset  1.237 ns: BENCH FAIL 41680984: frz_req rose at edge 33669 with no start taken
   FAIL  release-1.1  test=core_reset  1.333 ns: BENCH FAIL 42081030: frz_req rose at edge 31546 with no start taken
   FAIL  release-1.1  test=credit_hold  0.937 ns: BENCH FAIL 44317410: credit delay: ring_capture driven after edge 41748, aimed at a load at edge 41795 (bench)
   FAIL  release-1.1  test=credit_hold  1.013 ns: BENCH FAIL 39297410: surplus on port 0 at edge 38817, already past (bench)
   FAIL  release-1.1  test=credit_hold  1.237 ns: BENCH FAIL 45097410: credit delay: ring_capture driven after edge 32261, aimed at a load at edge 32290 (bench)
   FAIL  release-1.1  test=credit_hold  1.333 ns: BENCH FAIL 45357410: credit delay: ring_capture driven after edge 30134, aimed at a load at edge 30160 (bench)
   FAIL  release-1.1  test=journal  1.00 ns: BENCH FAIL 37937410: capture with beats taken just after ring_capture: status slice 3 filtered reads 1, expected 2
   FAIL  release-1.1  test=journal  1.013 ns: BENCH FAIL 37957410: capture with beats taken just after ring_capture: status slice 2 filtered reads 1, expected 2
   FAIL  release-1.1  test=journal  1.05 ns: BENCH FAIL 37977410: capture with beats taken just after ring_capture: status slice 2 filtered reads 1, expected 2
   FAIL  release-1.1  test=journal  1.10 ns: BENCH FAIL 38157410: capture with beats taken just after ring_capture: status slice 1 filtered reads 1, expected 2
   FAIL  release-1.1  test=journal  1.15 ns: BENCH FAIL 38217410: capture with beats taken just after ring_capture: status forwarded reads 7, expected 8
   FAIL  release-1.1  test=ring_reset  0.90 ns: BENCH FAIL 52396650: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.1  test=ring_reset  0.937 ns: BENCH FAIL 53937345: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.1  test=ring_reset  0.95 ns: BENCH FAIL 54416475: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.1  test=ring_reset  1.00 ns: BENCH FAIL 56436500: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.1  test=ring_reset  1.013 ns: BENCH FAIL 56917410: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed
   FAIL  release-1.1  test=ring_reset  1.05 ns: BENCH FAIL 58457175: restore across a ring reset: frz_done did not rise within 40000 cycles, with 0 writes missing and 0 0 0 0 credits owed

The fixed bench
---------------

Clone of commit 0b8d718, with an empty ``build/`` of its own, inside ``make
signoff SIGNOFF_JOBS=14`` (``make check-periods`` at its default of 12 jobs,
after the seven whole runs and the other own checks had finished), 2026-12-23.
All 540 runs pass. The seconds are the twelve runs' simulation times added
up, with 12 runs side by side on the machine, so they are higher than one run
alone would take. The capture window case's note gives the snapshot's
distance from the last counted acceptance: 9 edges at the least, at 0.937
and 0.95 ns.

.. code-block:: text

   core-period sweep: 540 runs, 540 passed, 0 failed, 188 s with 12 jobs

   closed: run against core period (ns); . passes, F fails
                         0.90   0.95   1.00   1.05   1.10   1.15   1.20   1.25   1.30   1.35   1.40  0.937  1.013  1.237  1.333
   test=workload            .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=latency             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=merge               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=journal             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=drain               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=storm               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=core_reset          .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=ring_reset          .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=abort               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=credit_hold         .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=1       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=2       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   seconds, all runs       55     53     49     51     49     45     45     46     43     42     38     56     53     42     39

   release-1.0: run against core period (ns); . passes, F fails
                         0.90   0.95   1.00   1.05   1.10   1.15   1.20   1.25   1.30   1.35   1.40  0.937  1.013  1.237  1.333
   test=workload            .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=latency             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=merge               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=journal             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=drain               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=storm               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=core_reset          .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=ring_reset          .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=abort               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=credit_hold         .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=1       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=2       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   seconds, all runs       50     56     50     49     51     48     47     47     43     43     41     57     54     42     46

   release-1.1: run against core period (ns); . passes, F fails
                         0.90   0.95   1.00   1.05   1.10   1.15   1.20   1.25   1.30   1.35   1.40  0.937  1.013  1.237  1.333
   test=workload            .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=latency             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=merge               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=journal             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=drain               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=storm               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=core_reset          .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=ring_reset          .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=abort               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=credit_hold         .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=1       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=2       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   seconds, all runs       62     64     57     57     53     52     54     50     48     47     45     64     57     50     46

The 1 GHz grade
---------------

``make check-periods SWEEP_NAMES=release-2.0 SWEEP_JOBS=6`` in the main build
folder at commit 32acd74, on the grade's RTL (release 1.1's, since the grade
has no patch of its own) with release 1.1's bench: 180 of 180 runs pass, in
523 s with 6 jobs while two sign-off runs shared the machine.

.. code-block:: text

   core-period sweep: 180 runs, 180 passed, 0 failed, 523 s with 6 jobs

   release-2.0: run against core period (ns); . passes, F fails
                         0.90   0.95   1.00   1.05   1.10   1.15   1.20   1.25   1.30   1.35   1.40  0.937  1.013  1.237  1.333
   test=workload            .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=latency             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=merge               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=journal             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=drain               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=storm               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=core_reset          .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=ring_reset          .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=abort               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=credit_hold         .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=1       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=2       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   seconds, all runs      249    243    229    220    206    209    206    186    187    179    179    242    216    191    179

Release 2.1
-----------

Main build, sources of commit 37111e4: ``make check-periods SWEEP_NAMES=release-2.1
SWEEP_JOBS=4``, release 1.1's twelve runs on release 2.1's RTL with release
2.1's internal checks (a row each way for every port clock gate).

.. code-block:: text

   core-period sweep: 180 runs, 180 passed, 0 failed, 395 s with 4 jobs

   release-2.1: run against core period (ns); . passes, F fails
                         0.90   0.95   1.00   1.05   1.10   1.15   1.20   1.25   1.30   1.35   1.40  0.937  1.013  1.237  1.333
   test=workload            .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=latency             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=merge               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=journal             .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=drain               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=storm               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=core_reset          .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=ring_reset          .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=abort               .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=credit_hold         .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=1       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   test=random,seed=2       .      .      .      .      .      .      .      .      .      .      .      .      .      .      .
   seconds, all runs      129    123    108    118    102    101    106     95     94     91     88    122    116     94     90
