Clean-checkout build and sign-off
=================================

Every result of the project was rebuilt from committed files in a fresh
clone with an empty ``build/`` folder of its own under ``/var/cache``, with
the make commands that the README names. This is the first such run: until
now ``make signoff`` had only run in parts on kept builds.

Release 1.0 and the closed design
---------------------------------

Clone of commit a622535, ``make signoff SIGNOFF_JOBS=10``, then ``make
release`` and ``make handoff`` on the same build.

.. code-block:: text

   === 2026-12-23T02:37:23Z start a622535
   SIGNOFF PASS sre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
   === 2026-12-23T05:11:32Z signoff rc=0
   SIGNOFF PASS sre_slice-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sre_front: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS windlass_sre-eco: 31 passed; not applicable: frozen, antenna, rebuilt
   === 2026-12-23T06:02:00Z release rc=0
   === 2026-12-23T06:03:00Z handoff rc=0

The three release runs (``signoff run --release``) took 51 minutes, and each
``record`` check compared 18 of 18 figures with the whole run's records.
``make handoff`` wrote release 1.0's views (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC of each mode) for all three levels, its manifest
naming commit a622535 and the slice from ``build/sre_slice-eco``.

* The layout of every level, the ECO slice and the top's GDS took about 8
  minutes (``make layout`` inside ``make signoff``, synthesis included). The
  five whole runs and the own checks on the closed and the ECO design took
  2 h 26 min at 10 jobs.
* Every layout equals the one the README's figures came from: the same
  slack, drop, power, cell area and wire length to the last digit in
  ``runs/signoff.csv``, which the ``--record`` runs rewrote unchanged.
* ``windlass_sre-eco`` has no frozen table now and passes. Its first run
  without one is this.
* The ECO configurations ran the closed design's twelve runs, with the wrap
  case inside ``test=journal``. Mutants: ``sre_slice-eco`` 30 of 30 and 18
  of 20 (the two survivors are the table read enable's term stuck at 1),
  ``windlass_sre-eco`` 29 of 30 and 20 of 20 (a table read enable stuck at 1),
  the same counts as with ``test=wrap`` in place of random seed 2.
* Own checks (``make checks``, ``make checks-eco``) all passed: port
  registers at most 16.7 ps from the mean, summed drop at most 2.886%,
  compare-path slack stored +172.5 / filter +108.1 / forward +228.2 ps
  (closed) and +97.0 / +186.1 / +329.7 ps (ECO), flat setup +112 ps (closed)
  and +74 ps (ECO) at SS and hold +7 ps at FF.

The flat timing of this run used the script before the shift-mode fix of
commit 4e17af5. Run again on this build with the fixed script, function
mode is unchanged and shift hold at FF reads +7.08 ps in place of +8.90 ps
(run record *Flat timing against the levels' own figures*).

Release 1.1
-----------

Clone of commit d7e99ea. ``make layout`` rebuilt every level, release 1.0
and release 1.1 in 11 minutes. Release 1.0's final DEFs of all three levels
matched their fingerprints (``make check-fingerprint``), the metal stage
started on that check, and its database, views and DEFs equal those of the
working build byte for byte. Release 1.1's configurations then had their
whole runs and release runs, with the same commands that ``make signoff``
and ``make release`` run:

.. code-block:: text

   SIGNOFF PASS sre_slice-metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS sre_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS windlass_sre-metal: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sre_slice-metal: 31 passed; not applicable: antenna, rebuilt, levels
   === 2026-12-23T07:55:54Z release sre_slice-metal rc=0

* ``sre_slice-metal``: frozen 5 of 5 against release 1.0's final slice DEF
  (0 cells added, removed, moved and resized, 6 nets rerouted), goals 7 of
  7, setup +26.4 ps and hold +6.0 ps, drop 0.374%, 64.1 mW, coverage 100 and
  100%, mutants 30 of 30 and 18 of 20, faults 3 of 3 (the two broken rules
  and the fingerprint on a moved filler).
* ``windlass_sre-metal``: setup +161.4 ps and hold +12.6 ps, drop 2.47%
  (VSS), 297.6 mW, coverage 98.5 and 99.3%, mutants 29 of 30 and 20 of 20,
  faults 3 of 3, ``levels`` on the slice's and the front end's runs.
* The first whole run of ``windlass_sre-metal`` failed ``levels`` (``no run
  of its own has judged this GDS`` for ``sre_front``), because this clone had
  no run of the front end yet, and its record left out the front end's
  power (257.9 mW). The front end's whole run (SIGNOFF PASS, figures equal
  to the first clone's) and a second whole run of the top followed, and the
  record above is the second's.
* ``sre_front``'s release run is the first clone's: its configuration,
  sources and layout are the same at both commits (the DEF is equal byte
  for byte).
* ``make handoff`` wrote release 1.1's views, its manifest naming commit
  d7e99ea and the slice from ``build/sre_slice-metal`` ("with local
  changes" is the records that the whole runs wrote).
* Own checks on release 1.1 (``make checks-metal``): scan shift through all 12 chains with the
  metal slice's netlist, reset from X on release 1.1's RTL, flat timing in
  both modes with every endpoint constrained (setup +74 ps at SS, hold +7 ps
  at FF), port registers at most 16.7 ps from the mean, summed drop at most
  2.886%, compare-path slack +97.0 / +186.0 / +329.7 ps, all pass, and
  ``make check-fingerprint`` passes at all three levels.

Not run
-------

* ``make signoff`` over all seven configurations in one clone was not run
  end to end. The five configurations of the closed design and release 1.0
  ran in the first clone, and release 1.1's two in the second, by the same
  commands that the target runs, because one whole run of the seven takes
  longer than the session left after the first.
* The release run of ``windlass_sre-metal`` started at 07:56 and had not
  finished when this record was written, so release 1.1's top has its
  whole run's SIGNOFF PASS but no release result here.
