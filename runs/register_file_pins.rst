Router faults at the register file pins
=======================================

The first detailed route of the slice stopped with 1,251 violations after
eight rounds, and the router reported that the count no longer fell::

    [WARNING DRT-9910] 1251 violations are left after 8 rounds; this layout does not close.

All but eight lay on M4 and V4 within 0.1 um of the pin edges of the
register files (x = 18.4, 42.4 and 59.1 um), 750 of them against VDD or VSS.
A file's pins are squares of 0.024 um on its pin edge, and its M4 supply bars
end 0.048 um inside that edge, level with the pins. The router reached many
pins from an M5 track over the file, so that the landing of the V4 cut and
the stub to the pin lay between the pin and the bar ends::

    violation type: Corner Spacing
        srcs: net:_07327_ net:VDD
        bbox = (18.3560, 0.3600) - (18.3730, 0.3840) on Layer M4

Cause
-----

Nothing kept the router from dropping onto a pin from above the file. The
M4 gap between the pin squares and the file's own obstruction is open, and
every pin edge has an M5 track 0.024 um inside it.

Fix
---

We tried three changes on the same netlist:

.. list-table::
   :header-rows: 1

   * - Change
     - Violations left
     - Detailed route
   * - none
     - 1,251
     - 51 s
   * - columns moved by under half a track, so that every pin edge has the
       same place among the M5 tracks
     - 636 (table B, staging A and B; table A clean)
     - 51 s
   * - the above, and an M4 obstruction over the gap between pins and bars
     - 3,110 (the router routed through it)
     - 352 s
   * - the moved columns, and an M5 obstruction 0.3 um to each side of each
       pin edge
     - 0
     - 20 s

With M5 closed over the pin strip the router takes each pin along its M4
track and climbs to M5 outside the strip. The floorplans of both partitions
now add the M5 strips (``guard_macro_pins`` in ``flow/lib/pins.tcl``). The
front end, whose column must stay flush with the west edge and was not
moved, routed clean with the strips alone. The slice keeps the moved
columns, since the clean run had them; whether the strips alone would do
there was not tried to the end.

Not checked
-----------

The strips are obstructions in the partition databases only. The top sees the
partitions through their abstracts, which block M1 to M6 over the whole
partition in any case.
