Hold at the slice's distribution inputs
=======================================

Sign-off read the slice's hold at the ``dist_*`` inputs at +2.0 ps, while the
flow's final stage kept 7 to 9 ps there. The ECO reroutes nets in this slice,
so a margin that the flow can't see had to go.

Cause
-----

Every port delay counts from the register nearest the mean clock arrival
(``at_mean_arrival``). Sign-off times one corner at a time and picks that
register again at each corner. The flow had two faults in the same place:

* Both corners are loaded in one session, so one register served both. At the
  closed layout it was ``u_scheduler.mw_bank[0]``, 5.2 ps later than the fast
  corner's mean, which moved every hold launch 5 ps later than sign-off's.
* The constraints were read before any parasitics, right after each stage
  loaded its database, so the register was picked from arrivals without wire
  load and never picked again once the parasitics were extracted.

Sessions on the closed slice showed it. With the flow's own extraction, the
fast corner alone and the constraints read after the parasitics, the flow
gave +5.01 ps at ``record_data[225]`` and +3.42 ps at ``record_data[248]``,
where sign-off gave +5.3 and +3.2 ps. With sign-off's parasitics in the flow's
session the figures moved by less than 0.4 ps, so extraction was not the
cause.

Fix
---

* ``at_corner_mean`` in the flow's corner set-up picks the register nearest
  one corner's mean. The constraints use the slow corner's register for
  setup (``-max``) and the fast corner's for hold (``-min``). In sign-off's
  one-corner sessions both fall back to ``at_mean_arrival``, so its checks
  are unchanged.
* ``read_constraints`` reads the constraints again once parasitics are
  estimated or extracted: after the tree (placement estimate), at global
  route (routing estimate) and at the final stage (extracted).
* The slice's hold margin goes from 12 to 8 ps. The flow now reads hold at
  the fast corner within 0.3 ps of sign-off, and 8 ps leaves the 4 to 6 ps
  that flat timing reads worse inside a block.

Every level was laid out again, since the constraints and the flow's library
changed for all three.

Results
-------

Worst hold from ``dist_*`` and ``ctl_*`` at the slice, in ps. The flow's
figures are from its final session and sign-off's from its parasitics and
layout at each corner alone.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow, SS
     - Flow, FF
     - Sign-off, SS
     - Sign-off, TT
     - Sign-off, FF
   * - closed layout, 68d121d
     - +7.54
     - +8.62
     - +3.57
     - +1.96
     - +3.20
   * - per-corner references, margin 8 ps
     - +4.77
     - +8.20
     - +10.06
     - +12.05
     - +8.45

The flow's slow-corner hold counts from the fast corner's register, so it
reads 5 ps low there; it errs on the safe side, and the fast corner, where
the flow and sign-off agree, now binds at these inputs. The whole slice's
worst hold is +7 ps in the flow's final stage and +7.08 ps in sign-off's
slack check, at a bank queue entry.

Sign-off's slack check (``--only slack``) on the new layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Flow's final hold at FF (ps)
   * - ``sre_slice``
     - +30.4
     - +7.1
     - +7
   * - ``sre_front``
     - +62.4
     - +8.3
     - +9
   * - ``windlass_sre``
     - +161.4
     - +12.9
     - +15

The whole sign-off of every level on these layouts is in :doc:`signoff_final`.
