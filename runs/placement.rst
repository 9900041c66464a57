Placement of every level
========================

We placed the slice, the front end and then the top with the two partitions
as blocks, each with its scan flip-flops swapped in after the floorplan,
chains stitched by location, clock gates from the RTL and spare cells in the
slice. Timing is at SS for setup and FF for hold with 5% derates, 10% on the
register files, the locked uncertainty and ideal clocks. The register files
have a typical view only, and the top reads partition views written from the
placed partitions with ideal clocks, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Cells (taps)
     - Setup WNS
     - Hold WNS
     - Loop slack
   * - ``sre_slice``
     - 134.028 x 84.24
     - 53.8%
     - 22,065 (2,599)
     - +102 ps
     - -10 ps
     - +258 ps
   * - ``sre_front``
     - 25.65 x 140.4
     - 52.1%
     - 5,166 (1,040)
     - +62 ps
     - -9 ps
     - 
   * - ``windlass_sre``
     - 184.032 x 420.12
     - partitions as blocks
     - 11,166 (7,968)
     - +275 ps
     - -6 ps
     - 

The hold misses are left to repair after the clock tree. Setup is met at
every level within the plan's 5%, and the newest-wins loop keeps 258 ps
against the 100 ps that the later compare change needs.

Scan chains broken by the optimizer
-----------------------------------

The first placement of the slice read the function-mode SDC with
``scan_en`` held at 0. Under that constant every SI pin looked unused to the
optimizer, which rewired the chains behind functional inverters, and chain 0
stopped after 190 flip-flops::

    FAIL scan chains ... chain 0 does not reach scan_out[0]

The placement, clock and ECO stages now lift the case analysis on
``scan_en`` (the SDC itself is unchanged, and sign-off still holds the pin in
each mode), so the shift paths are kept and timed. The floorplan check then
traced every chain from ``scan_in`` to ``scan_out`` at every level.

Supply pins left open
---------------------

The stage checks added to placement (supply pins, macros, untimed endpoints,
constraints that match nothing) failed on their first run::

    unconnected supply pin ...
    FAIL supply: 13914 supply pins on no net

The scan swap replaced 6,876 flip-flops (13,752 supply pins) after the
floorplan had joined the supplies, and the 72 spare cells with their ties
came later still. The floorplan now joins the supplies again after the swap,
and placement does so after the spares and before its checks. With that, all three levels pass.

Checks seen failing
-------------------

Each check was run once on a deliberately broken input of the placed slice:

.. list-table::
   :header-rows: 1

   * - Broken input
     - Failure
   * - one supply pin disconnected
     - ``FAIL supply: 1 supply pins on no net``
   * - one table macro turned to R180 and unfixed
     - ``FAIL macro ...: orientation R180``, ``not fixed``, ``outside the core``
   * - the input delay on ``mw_credit`` removed
     - ``FAIL constraints: 1 untimed endpoints ..., such as mw_credit``
   * - a constraint on a port that does not exist
     - the timer's warning for an unmatched port, which fails the stage
   * - a table macro turned to R180 (floorplan check)
     - ``FAIL register files upright and flush``
   * - one SI connection removed (floorplan check)
     - ``FAIL scan chains ... chain 0 does not reach scan_out[0]``
   * - loop slack lowered to 80 ps (floorplan check)
     - ``FAIL newest-wins loop slack``

Not run
-------

Clock trees, routing, GDS, parasitic extraction, the power grid's drop and
the full sign-off are not run at any level yet.
