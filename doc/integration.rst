Integration notes
=================

These notes are for the chip team that places Windlass-SRE. The engine is
delivered as one hard block (``windlass_sre``) that contains its two
partitions. The port list and the behaviour at the ports are in
:doc:`interface`, the budgets in :doc:`budgets` and the outlines in
:doc:`floorplan`.

Placement
---------

* The die is 184.032 x 420.12 um. The journal port is on the west edge, the
  four model write ports on the east edge (port N beside slice N, port 0 at
  the south), the freeze ports on the north edge, and the ring and scan ports
  on the south edge.
* The 40 x 40 um corner at the north-east is kept free through M7 for the
  chip's process and thermal monitor. Only M8 and M9 straps of the block
  cross it.
* Signal routing inside the block uses M1 to M7. M8 and M9 carry power.

Clocks and resets
-----------------

* ``clk`` is the 800 MHz clock of the block's HBM3 pseudo-channel, and
  ``ring_clk`` the 50 MHz ring clock, asynchronous to it. In scan shift both
  run at 100 MHz.
* ``rst_n`` and ``ring_rst_n`` are active low and must be synchronous to
  their own clock, as the chip's reset controller delivers them. They may be
  asserted apart. Each must last at least 4 cycles of its clock.
* The model memory behind each write port must be reset with ``rst_n`` and
  owe no credit afterwards.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's port
registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``jin_*``, ``rst_n``
     - 500 ps
     - 500 ps
   * - ``mwN_*``
     - 625 ps
     - 625 ps
   * - ``frz_*``
     - 450 ps
     - 450 ps
   * - ``ring_*``
     - 8 ns
     - 8 ns
   * - scan, shift mode
     - 4 ns
     - 4 ns

``jin_ready`` and every output are driven by flip-flops. No output depends
on an input in the same cycle.

Protocol partners
-----------------

* The clock controller must follow the four-phase ``frz_req`` and
  ``frz_ack`` handshake and keep ``frz_ack`` high for as long as the emulated
  clocks are frozen. Lowering it early aborts the restore.
* The model memory must take a write in every cycle and return each credit
  within 24 cycles of its write, so that one record a cycle is sustained.
* The ring master must assert at most one of ``ring_capture``,
  ``ring_shift`` and ``ring_update`` at a time and shift the whole 256-bit
  ring between a capture and an update.

Test
----

In scan shift ``scan_en`` is 1. The block has 12 chains, two for each
partition and two for the top's own flip-flops, each within one clock
domain; chain 1 of each pair is on ``ring_clk``. The scan flip-flops of
ASAP7 have only an inverted output, so each chain inverts.

Hand-off views
--------------

The layout is not routed yet, so no GDS, LEF, Liberty or SPEF is delivered
at this stage. The partition views used inside the block are written from
the placed partitions and are estimates.
