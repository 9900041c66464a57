Integration notes
=================

Windlass-SRE is delivered to the chip as one hard block, ``windlass_sre``, of
184.032 x 420.12 um in ASAP7. It contains the front end (``u_front``), four
slices (``u_slice0`` to ``u_slice3``) and the top's own logic, and 37 register
files inside the partitions. Journal records enter on the west edge, the four
model write ports leave on the east edge, the freeze handshake is on the north
edge, and the control ring and scan ports are on the south edge. These notes
give what the chip team needs to place, power, time and test the block. The
behaviour at the ports is specified in the Interface page.

Release 1.1 is the current 800 MHz release: release 1.0, the design with
the serial-arithmetic ECO on the slice (see The ECO), with the metal-only
change of the slice's credit error bit (see Release 1.1). At 1 GHz, release
2.0 is the speed grade and release 2.1 the same grade with the register
files' clocks gated (see The 1 GHz grade and Release 2.1), with the same
ports and pins. The figures here are from
the closed design unless marked. Drop and power come from the whole sign-off
of the clean-checkout build of commit a622535 (``runs/signoff.csv``), which
neither ECO changes to the third digit; that build's layouts equal those of
commit d6b23bc. Pins, clock arrivals and chains come from the hand-off views
that ``make handoff HANDOFF_SLICE=build/sre_slice`` built on the layout of
commit d6b23bc.

Hand-off views
--------------

``make handoff`` writes the views of every level into
``build/handoff/LEVEL/``, with a ``manifest.txt`` that names the commit, the
source folder of each level and a checksum of every file. The slice is
release 1.1's (``build/sre_slice-metal``) and the target fails when that is
missing. ``HANDOFF_SLICE=build/sre_slice-eco`` hands off release 1.0 and
``HANDOFF_SLICE=build/sre_slice`` the closed slice. The front end and the
top's own layout are the closed ones in every case.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top's GDS is streamed from its final DEF with the chosen
       slice's and the front end's GDS merged in.
   * - ``LEVEL.lef``
     - Abstract with the outline, the pins and an obstruction on every
       layer in use
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the level, one session a corner, from the function
       mode's constraints without ``set_driving_cell``
   * - ``LEVEL.v``
     - Final netlist. The top's netlist holds the partitions as instances.
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the level's own nets
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, written out resolved
   * - ``clock_arrival_CORNER.txt``
     - Mean clock arrival at the level's registers in ps, and at the top
       also that of each partition instance's registers

Notes on the views:

* The top's LEF and Liberty are of the whole block. The Liberty is written
  at the top with the partitions' own timing views linked, so every arc
  through a partition is included. The partitions' views are those that
  the top was built with.
* The kit has one extraction model, so one extraction of each level serves
  all three corners, as in sign-off. We deliver the router's extraction of
  the final database, because the Liberty views were characterized on it.
  On the front end of commit 68d121d, sign-off's own extraction read 8.1%
  less wire capacitance in total than the router's and 1.6% more
  resistance.
* The constraints select their mode from the ``SIGNOFF_MODE`` environment
  variable (``func`` by default) and place each port delay against a
  register chosen by a sign-off helper. The delivered SDC is written from a
  session on the final layout with its parasitics, so it names those
  registers directly (``-reference_pin``) and needs no helper. Setup counts
  from the register nearest the slow corner's mean arrival and hold from the
  one nearest the fast corner's. Timed on the final netlists and
  extractions, the written SDC of every level and mode gives the same worst
  setup and hold slack at SS and FF as the constraints it came from.
* The top's LEF blocks every layer over the whole die except around its
  signal pins and inside the monitor keep-out, so the chip routes nothing
  across the block.

Placement
---------

The block is placed in R0 as laid out. Its pins are on M6 on the west and
east edges and on M5 on the north and south edges. Signal routing inside
uses M1 to M7, and M8 and M9 carry the supply.

The 40 x 40 um corner at the north-east (144.032 to 184.032 um by 380.12 to
420.12 um) is kept free through M7 for the chip's process and thermal
monitor. The block has no cell, rail or wire there on M1 to M7, and its LEF
leaves the corner open on those layers and on the device layers. Only the
block's M8 and M9 supply straps cross it.

Ports
-----

Positions are the span of pin centres along the edge, from the south end
for the west and east edges and from the west end for the north and south
edges. Budgets are in function mode and count from the mean clock arrival
at the top's registers (see Clocks), with a ``BUFx4_ASAP7_75t_R`` driver on
each input and a 10 fF load on each output. The hold budget is 0 at every
port. In shift mode every port has 4 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 18 18 18

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Input budget
     - Output budget
   * - ``clk``
     - west
     - M6
     - 108.24
     - clock
     -
   * - ``rst_n``
     - west
     - M6
     - 110.74
     - 500 ps
     -
   * - ``jin_data[255:0]``, ``jin_hdr[63:0]``, ``jin_valid``, ``jin_ready``
     - west
     - M6
     - 123.28 to 260.24
     - 500 ps
     - 500 ps
   * - ``mw0_*``
     - east
     - M6
     - 12.75 to 89.55
     - 625 ps
     - 625 ps
   * - ``mw1_*``
     - east
     - M6
     - 107.79 to 184.59
     - 625 ps
     - 625 ps
   * - ``mw2_*``
     - east
     - M6
     - 202.83 to 279.63
     - 625 ps
     - 625 ps
   * - ``mw3_*``
     - east
     - M6
     - 297.87 to 374.67
     - 625 ps
     - 625 ps
   * - ``frz_ack``, ``frz_done``, ``frz_error``, ``frz_req``
     - north
     - M5
     - 32.84 to 111.18
     - 450 ps
     - 450 ps
   * - ``ring_capture``, ``ring_clk``, ``ring_rst_n``, ``ring_shift``,
       ``ring_si``, ``ring_so``, ``ring_update``
     - south
     - M5
     - 11.63 to 32.41
     - 8 ns
     - 8 ns
   * - ``scan_en``
     - south
     - M5
     - 36.35
     - static
     -
   * - ``scan_in[11:0]``
     - south
     - M5
     - 50.41 to 108.16
     - 500 ps
     -
   * - ``scan_out[11:0]``
     - south
     - M5
     - 113.82 to 171.56
     -
     - 500 ps

Model write port N lies level with ``u_sliceN``, port 0 at the south. Within
each port the data bits 127 to 0 lie south of the control pins and bits 255
to 128 north of them. ``jin_ready`` and every output are driven by
flip-flops, and no output depends on an input in the same cycle.

Clocks
------

The mean arrival is the mean clock latency from the port to the top's own
registers, which every port budget counts from. The figures are from the
top's ``clock_arrival`` files.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 18

   * - Clock
     - Period, func
     - Period, shift
     - Mean arrival, SS
     - Mean arrival, TT
     - Mean arrival, FF
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - 437.5 ps
     - 303.3 ps
     - 227.5 ps
   * - ``ring_clk``
     - 20 ns
     - 10 ns
     - 318.9 ps
     - 230.0 ps
     - 178.4 ps

The top's tree is balanced on the partitions' registers. Seen from the
``clk`` port, the mean arrival of each partition instance lies from 410.6
to 429.0 ps at SS and from 223.7 to 238.3 ps at FF, within 27 ps of the
top's own mean.

SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C. ``clk`` is
the clock of the block's HBM3 pseudo-channel, and ``ring_clk`` is
asynchronous to it. The constraints time setup with a 30 ps uncertainty and
hold with 8 ps, with a 5% derate on every delay.

``rst_n`` and ``ring_rst_n`` are active low and synchronous to their own
clock, as the chip's reset controller delivers them. They may be asserted
apart, and each must last at least 4 cycles of its clock. The model memory
behind each write port must be reset with ``rst_n`` and owe no credit
afterwards.

Protocol partners
-----------------

* The clock controller must follow the four-phase ``frz_req`` and
  ``frz_ack`` handshake and keep ``frz_ack`` high for as long as the emulated
  clocks are frozen. Lowering it early aborts the restore.
* The model memory must take a write in every cycle and return each credit
  within 24 cycles of its write, so that one record a cycle is sustained.
* At the 1 GHz grade the model memory must return each credit within 24
  cycles of the 1 GHz clock, that is within 24 ns (see The 1 GHz grade).
* The journal source must withdraw a journal's remaining beats once its last
  end record is accepted. The next restore accepts a beat still offered as
  its own.
* The ring master must assert at most one of ``ring_capture``,
  ``ring_shift`` and ``ring_update`` at a time and shift the whole 256-bit
  ring between a capture and an update.

Partition pins
--------------

The partitions' pins lie inside the block and matter to the chip only for
flat timing with the partitions' netlists and parasitics. Every partition
pin is on a track of the top, on M6 on the west and east edges and on M5 on
the north and south edges. The links between the partitions are
registered at both ends and split each cycle as 275 ps in the source, 700 ps
on the top's wires and 275 ps in the destination, with a hold budget of
20 ps at each end (Partition budgets).

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Level
     - Edge
     - Layer
     - Ports
   * - ``sre_slice``
     - west
     - M6
     - ``cr_*``, ``dist_data``, ``dist_valid``, ``dist_hdr``, ``clk``,
       ``rst_n``, ``ctl_*``, ``st_*``
   * -
     - east
     - M6
     - ``mw_data``, ``mw_valid``, ``mw_row``, ``mw_bank``, ``mw_credit``
   * -
     - south
     - M5
     - ``scan_in``, ring inputs, ``scan_en``, ``scan_out``
   * -
     - north
     - M5
     - ``ring_so``
   * - ``sre_front``
     - west
     - M6
     - ``jin_*``, ``clk``, ``rst_n``
   * -
     - east
     - M6
     - ``dist_data``, ``dist_valid``, ``dist_hdr``, ``cr_*``
   * -
     - north
     - M5
     - ``ctl_*``, ``st_*``, ``ring_si``
   * -
     - south
     - M5
     - ring inputs, ``ring_so``, scan

Each partition's clock arrives at its ``clk`` pin through the top's tree.
Its own mean arrival behind that pin, from its views, is 269.0, 189.4 and
144.6 ps in the slice and 162.9, 114.4 and 87.1 ps in the front end (SS, TT,
FF).

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V, and the register
files are on it too. Each net's pin in the LEF is 17 vertical M9 straps of
2 um over the whole height, 10.8 um apart, with ``VDD`` centred at
x = 7.4 + 10.8k um and ``VSS`` at x = 2.0 + 10.8k um (k = 0 to 16). Horizontal M8 straps of 2 um at the same pitch lie under
them, and vertical M7 straps reach every partition's M6 supply pins.

The static drop was analyzed with the supply fed at bump pads on these M9
straps, and holds only for a chip whose bumps feed the block at the same
points or more densely. Each net has a column of bumps on every third of
its straps (the last ``VSS`` column on the last ``VSS`` strap) and a row
every 42 um up the die, 60 bumps for each net, with the other net's bumps
half a pitch away in x and in y. Each bump is taken as nine points on the
strap under its 16 um pad. The points are in
``signoff/windlass_sre.bumps.toml``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Net
     - Bump columns, x (um)
     - Bump rows, y (um)
   * - ``VDD``
     - 7.4, 39.8, 72.2, 104.6, 137.0, 169.4
     - 8 to 386, every 42
   * - ``VSS``
     - 23.6, 56.0, 88.4, 120.8, 153.2, 174.8
     - 29 to 407, every 42

The drop limit of 3% per rail is shared as 2.5% at the top and 0.5% in each
partition, since the drops of the two levels add for every cell in a
partition. Power is from the workload run at TT, and the top's figure
counts each partition with its own run.

Each register file is counted at its own Liberty power plus the
specification's 3 mW a macro, not at 3 mW alone. The stand-in Liberty
charges 1.345 pJ on every edge of both clocks with no enable condition, and
up to release 2.0 both clocks run in every cycle. Each register file is
therefore counted at about 7.4 mW at 800 MHz (about 4.3 mW of clock-pin
energy, 0.13 mW of leakage and the added 3 mW) and at about 9.3 mW at
1 GHz, where 3.75 mW is added. Power and drop are pessimistic against the
specification's 3 mW, which is safe for the drop. In the whole sign-off
runs of a clean checkout of commit aa258e9 the register files take
59.50 mW of the slice's 64.12 mW and 37.26 mW of the front end's 39.67 mW.
Release 2.0's split by group is in the plan (*The 1 GHz speed grade*,
*Power at the workload*).

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Share
     - Drop, VDD
     - Drop, VSS
     - Power
   * - ``windlass_sre``
     - 2.5%
     - 1.622%
     - 2.468%
     - 297.6 mW
   * - ``sre_slice``
     - 0.5%
     - 0.340%
     - 0.374%
     - 64.1 mW
   * - ``sre_front``
     - 0.5%
     - 0.411%
     - 0.417%
     - 39.7 mW

The worst sum of top and partition is 2.886% (``VSS``, top and front end).
All these figures are from the whole sign-off of the layouts of commit d6b23bc.

Test
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The block has
12 chains, two for each partition instance and two for the top's own
flip-flops. Even chains are on ``clk`` and odd chains on ``ring_clk``, and
no chain crosses a clock domain. ASAP7's scan flip-flop has only an
inverted output, so a chain returns its input inverted when its flops and
the inverters between them add up to an odd number. The lengths below are
traced on the hand-off netlists.

.. list-table::
   :header-rows: 1
   :widths: 14 24 18 18 26

   * - Chain
     - Registers of
     - Clock
     - Flops
     - Output
   * - 0
     - ``u_front``
     - ``clk``
     - 1,108
     - not inverted
   * - 1
     - ``u_front``
     - ``ring_clk``
     - 49
     - inverted
   * - 2, 4, 6, 8
     - ``u_slice0`` to ``u_slice3``
     - ``clk``
     - 6,835
     - inverted
   * - 3, 5, 7, 9
     - ``u_slice0`` to ``u_slice3``
     - ``ring_clk``
     - 41
     - inverted
   * - 10
     - top
     - ``clk``
     - 73
     - inverted
   * - 11
     - top
     - ``ring_clk``
     - 76
     - not inverted

The slices' chains set the shift time. One pattern takes 6,835 shift
cycles, 68.35 us at 100 MHz, plus its capture, since each pattern's unload
overlaps the next one's load.

The ECO
-------

Release 1.0 changes both version compares of the slice to modulo-65,536
serial arithmetic, as an ECO on the closed slice that keeps its outline,
pins and clock tree. The ECO slice's abstract is byte for byte the closed
one, and its clock arrivals moved by 0.3 ps at most, so the top keeps its
closed layout and only its GDS takes the ECO slice's. Nothing at the
block's boundary changes for the chip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed slice
     - ECO slice
   * - cells added / removed / moved
     - 
     - 164 / 68 / 0 (96 gates, 10 of them spares, and 68 repair buffers)
   * - nets routed again
     - 
     - 432
   * - slack through the stored / filter / forward compare at SS (ps)
     - +172.5 / +108.1 / +228.2
     - +97.0 / +186.1 / +329.7
   * - setup / hold slack at sign-off (ps)
     - +30.4 / +7.1
     - +26.4 / +6.0
   * - newest-wins loop slack at SS (ps)
     - 229
     - 201

``sre_slice-eco``, ``sre_front`` and ``windlass_sre-eco`` pass sign-off's
release run on the clean-checkout build of commit a622535. The top is not
edited, so ``windlass_sre-eco`` reads the closed top's database as it is and
has no frozen table. Versions outside the window of the version order are
handled as the Interface page states.

Release 1.1
-----------

Release 1.1 changes one rule: a slice's ``credit_error`` status bit is
cleared in the core cycle that loads the status snapshot and by core reset,
instead of by core reset alone, and a surplus credit in the load cycle sets
it again for the next capture. Every credit error is therefore reported by
exactly one capture, but for two losses: a ring reset between a capture and
the end of its shift, which discards that image, error bit included, and a
capture asserted while the ring is in reset, which captures nothing while
the core still loads its snapshot and clears the bit. No port,
no timing at the boundary and no other status bit changes (Interface page,
*Credit error bit*). Software that reads status at the end of each restore
can now tell in which restore an error happened.

The change is metal-only. Release 1.0's base layers are reused unchanged at
every level, fillers and tap cells included, and checked against the
committed fingerprints in ``fingerprints/1.0``. In the slice two spare gates
(a NOR2 and a NAND2 used as an inverter) mask the bit's feedback with the
snapshot's enable, and six nets are routed again (``runs/metal_slice.rst``).
The slice's abstract, and so the top's database, equal release 1.0's. The
chip takes new metal and via masks for the slice and nothing else.

``sre_slice-metal``, ``sre_front`` and ``windlass_sre-metal`` pass sign-off's
release run on the clean-checkout build of commit 6a91d49, after ``make
signoff`` over all seven configurations in that build (run record
*Clean-checkout build and sign-off*).

.. list-table::
   :header-rows: 1

   * - Spares in each slice
     - Release 1.0
     - Release 1.1
   * - full adder, XNOR2, AOI21, OAI21
     - 16, 8, 8, 8
     - 16, 8, 8, 8
   * - NAND2, NOR2
     - 11, 11
     - 10, 10
   * - inverter
     - 0
     - 0

The 1 GHz grade
---------------

Release 2.0 is a 1 GHz speed grade of release 1.1, with the same ports,
behaviour and cycle counts, the same outline and the same pin sides and
order. It is laid out again at every level and signed off at each. Its
clock and port budgets are in the Interface page (*The 1 GHz grade*).

The grade puts one requirement on the chip. The model memory behind each
write port must return each credit within 24 cycles of the 1 GHz clock,
that is within 24 ns of the write, where release 1.1 allows 30 ns. Each
slice holds eight credits and needs 0.25 writes a cycle, so a 24-cycle
return leaves a 26-cycle turnaround with room. A memory that kept its
30 ns would take 30 cycles, and eight credits over the 32-cycle turnaround
would carry exactly 0.25 writes a cycle with no margin, so the queues would
grow with any disturbance. The testbench draws returns from 1 to 24 cycles
and will not see a slower memory, so the chip's own verification must check
this bound. The grade's workload run at 1.0 ns shows the full rate (1000
records per 1000 cycles) with returns inside it.

Release 2.0 is a new base-layer tape-out, so it carries spare cells at every
level for later metal-only changes. Each cluster holds the same sixteen
gates, tied low and kept from repair, and lies at the centre of its region's
registers. The mix is that of the changes made so far: the serial-arithmetic
change mapped its compares to AO and OA gates, and the metal-only change
used a NOR2 and a NAND2 as an inverter.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Regions (centre in um, from the placed grade)
     - Cells in each cluster
   * - ``sre_slice``
     - input (45.1, 41.7), decision (35.4, 41.8), bank queues (104.7,
       42.5), model port (114.9, 36.5)
     - 4 ``INVx1``, 3 ``NAND2x1``, 3 ``NOR2x1``, 2 ``AO21x1``, 2
       ``OA21x2``, 1 ``XNOR2x1``, 1 ``AOI22x1`` (all RVT), and two
       ``TIELOx1``
   * - ``sre_front``
     - ingress (11.2, 72.0), FIFO (10.2, 83.3), distributor (22.9, 68.9)
     - the same
   * - ``windlass_sre``
     - controller (35.4, 264.7), settings (37.1, 261.5)
     - the same

That makes 64 spare gates in each slice, 48 in the front end and 32 in the
top's controller strip. The spare cells are named ``spare_REGION_N`` and
their tie cells ``spare_tie_REGION_N``.

Release 2.1
-----------

Release 2.1 is release 2.0 with each register file's read and write clocks
gated by its own port's enables, so that a register file draws clock power
only in cycles in which its port may act. For the chip, nothing at the
boundary changes:

* the ports, the behaviour at them and every cycle count are release 2.0's;
* the clock and port budgets are release 2.0's (Interface page, *The 1 GHz
  grade*), and so is the 24 ns credit return;
* the outline, the pins with their sides and order, the power grid and
  the spare cells are release 2.0's.

Every level is a new base-layer tape-out, laid out again with its clock
tree built anew, so the chip takes release 2.1's own views (``make
handoff-2.1``, ``build/handoff-2.1``), clock arrivals included, and none of
release 2.0's.

The gating is inside the partitions. Each register-file clock pin has a
clock gate of its own, 74 in all (16 in each slice and 10 in the front
end), placed beside the leaf of the partition's tree that clocked the
register file in release 2.0, so that the register file keeps its clock
arrival. Each gate's SE pin is driven from ``scan_en``, so in scan shift
every gate is open and the register files are clocked at every shift edge,
as in release 2.0. The gates' conditions are in the Interface page
(*Power intent*).

Sign-off counts the register files as before, at their Liberty power plus
3.75 mW. Release 2.1's locked limits add a power goal at the workload to
release 2.0's limits. Release 2.1's figures are from its whole sign-off runs
of the layouts of commit 81993f2 (run record *Release 2.1*).

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Level
     - Release 2.0 power
     - Release 2.1 goal
     - Release 2.1 power and drop
   * - ``windlass_sre``
     - 369.9 mW
     - at most 215 mW
     - 194.7 mW; drop 0.68% VDD, 0.55% VSS
   * - ``sre_slice``
     - 79.75 mW
     - at most 44 mW
     - 39.27 mW; drop 0.163% VDD, 0.260% VSS
   * - ``sre_front``
     - 49.17 mW
     - at most 40 mW
     - 35.92 mW; drop 0.260% VDD, 0.230% VSS

These are averages over the whole workload run, about half of which is
ring programming and status reads with the core idle, and most of the
saving comes from that half. During a restore the FIFO's clocks open in
every cycle and its five register files draw as much as in release 2.0, so
the run's average understates the drop during a restore. The drop maps of
release 2.1 are recorded with that said (run record *Release 2.1*).

Thin margins
------------

Two figures of the released design sit close to their limits:

* The ECO slice's hold slack at sign-off is +6.0 ps at SS, at the
  ``dist_data[95]`` input against the slice's 20 ps hold budget. The
  slice's flow repairs hold to an 8 ps margin with the fast corner's port
  reference. The same input reads +10.1 ps on the closed slice. The 4.1 ps
  lost by the ECO layout are in the clocks, not in the data path, which
  reads 36.5 and 36.6 ps through ``input3174``: sign-off counts the
  input's delay from the register nearest the mean clock arrival at SS,
  which was ``u_shard.page_valid[166]`` at 259.0 ps on the closed slice
  and is a bank-queue entry register at 255.6 ps on the ECO slice (3.4 ps
  earlier), and the capture clock of ``record_data[95]`` arrives 0.7 ps
  later (295.5 against 294.8 ps), from the sign-off hold reports of the
  clean-checkout runs of commit a622535. The real path from the front end
  reads +223 ps at SS in the flat timing. At FF the worst hold is an
  internal scan path of the bank queues, +7.1 ps alone and +7.08 ps flat
  (run record *Flat timing against the levels' own figures*).
* The top's static drop on VSS is 2.47% against its 2.5% share, at slice
  2's supply pins (114.97, 240.72 um), with the bumps fed as points on the
  pads. The summed drop with a partition is at most 2.886% against 3%.
  Release 2.0's top drops 1.38% at most (``runs/grade_1ghz.rst``).

Known limits and open items
---------------------------

* The 37 register files are stand-in macros (``fakeregfile_128x64`` and
  ``fakeregfile_64x64``) with no layout. They are empty cells in the GDS, and
  sign-off's DRC and connectivity checks took them as their LEF pins. The
  chip must put in real macros of the same outline and pins.
* Their timing views are typical only and carry a 10% derate. For power
  and drop each is counted at its own Liberty power plus 3 mW (3.75 mW at
  1 GHz), about 7.4 mW at 800 MHz and 9.3 mW at 1 GHz while its clocks run
  in every cycle (see Power). Timing through them, the power and the drop
  are estimates.
* Power is from a run without cell delays, so glitch power is left out.
* Sign-off's DRC ran on a sample of windows (164 of 817 at the top), and
  markers in the rules that stock ASAP7 blocks break too were not judged.
  The kit has no LVS deck and no antenna rules, so the GDS was traced from
  wires to cell pins and no device was extracted.
* The router's timing model leaves out path exceptions given with
  ``-through`` or ``-to``. The top's Liberty therefore times ``ring_capture``
  against ``clk`` in one core cycle, setup and hold, while the constraints
  give that crossing nine cycles for setup and no hold check. The chip's
  timing must treat ``ring_capture`` into ``clk`` as asynchronous, as the
  delivered SDC does.
* Equivalence was proved with ``scan_en`` at 0 only. The chains are covered
  by the project's own shift simulation of every chain.
* Clock-domain crossings were checked by structure, and the status snapshot
  crossing is listed with its reason and not verified. Simulation resolves a
  synchronizer's first flop at once, so an update taken one edge late is
  never simulated.
* The four-state reset check runs on the RTL only, not on the netlist.
* The testbench runs the frozen ``BANK_QUEUE_DEPTH`` of 32 only.
* Four mutants survive sign-off's count: a table read enable stuck high
  (slice and top) and the distributor's output gate forced on (front end),
  which no port shows and the testbench's power-intent checks catch, and
  the front end's idle without its bank credits, which is equivalent.
* The utilization targets are met at placement (53.76% slice, 52.12% front
  end). After the clock trees and hold repair the final layouts are at
  57.32% and 58.00% (commit d6b23bc), 57.40% for the ECO slice.
* Release 1.1 needs a passing ``make check-fingerprint`` on the rebuilt
  release 1.0 before its metal stage runs. A tool change that moves one
  cell of release 1.0 stops the build rather than shipping new base masks.
