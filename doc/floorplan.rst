Floorplan
=========

Windlass-SRE is laid out as two hardened partitions and a top. The slice
(``sre_slice``) is placed four times in one column along the east edge of the
die, the front end (``sre_front``) stands on the west edge, and the top's own
logic fills the spine between them and the north strip. Records enter on the
west edge and model writes leave on the east edge, so every block is arranged
for a west-to-east flow. The scripts are in ``flow/``: one folder for each
level with its settings (``setup.tcl``), floorplan, clock and ECO steps, and
``flow/lib/`` for the steps they share. They keep to OpenROAD's commands; the
tools that run them are listed in ``tools/``.

.. image:: ../runs/windlass_sre_placed.png
   :width: 30%

Outlines
--------

Every outline is a whole number of sites (0.054 um) and rows (0.27 um), and
the core fills the die of each partition, so that macros can sit flush with
the partition edge and the supply straps reach the pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Die and core (um)
     - Sites x rows
     - Utilization at placement
     - Macros
   * - ``sre_slice``
     - 134.028 x 84.24
     - 2482 x 312
     - 53.8 % (target 54 %)
     - 8 ``fakeregfile_128x64``
   * - ``sre_front``
     - 25.65 x 140.4
     - 475 x 520
     - 52.1 % (target 52 %)
     - 5 ``fakeregfile_64x64``
   * - ``windlass_sre``
     - 184.032 x 420.12
     - 3408 x 1556
     - partitions, 40 x 40 keep-out
     - 4 slices, 1 front end

Utilization counts cells, taps and macros over the core, as sign-off does. We
size each partition from its synthesized netlist, add what the scan swap, the
taps and placement repair add, and divide by the target. The floorplan check
holds the placed partitions to their target within 3 points.

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesized cells (17,440 cells, 6,876 registers)
     - 3,093.6
   * - Scan flops (0.0729 um2 more for each register)
     - 501.3
   * - Taps (2,699)
     - 78.7
   * - Buffers and sizing of placement repair (measured)
     - 146.5
   * - Register files, 8 x 8.36 x 33.6
     - 2,247.2
   * - Total
     - 6,067.3

At 54 % this needs 11,236 um2. The height is two register files (67.2 um) and
a band of 17 um between them that carries the west-to-east flow past the
macro columns. We take 312 rows (84.24 um) because a multiple of 8 rows puts
the north macros (at 50.64 um, 1,055 M4 pitches) on the M4 track grid that
their pins sit on. The width is then 133.4 um, which we round up to 2482 sites
(134.028 um) to keep the channels below whole. The placed slice reads 53.8 %.

Front end
~~~~~~~~~

The five 64x64 register files (8.36 x 28 um) stand in one column, which sets
the height. At a pitch of 28.08 um each file starts on a whole row and on the
M4 grid, and the column of 140.32 um leaves no row above it in a core of 520
rows (140.4 um). The synthesized cells (3,593 cells, 1,157 registers, 554.6
um2), the scan flops (84.3 um2), the taps (30.3 um2) and placement repair
(35.8 um2) come to 705.1 um2, and with the files' 1,170.4 um2 the core needs
3,607 um2 at 52 %. That gives a width of 25.7 um, 475 sites. The placed front
end reads 52.1 %.

Note that the front end came out far narrower than the plan's first estimate
(45 x 145 um), because its netlist is a fifth of the estimated 18,000 cells.

Top
~~~

The die is built up from the partitions:

* Width: 2.16 um to the west edge, the front end (25.65 um), the spine
  (20.142 um), the slice (134.028 um) and 2.052 um to the east edge, 184.032 um
  in all.
* Height: 8.64 um below ``u_slice0`` for the ring and scan wires, four slices
  and three channels of 10.8 um (378.0 um to the top of ``u_slice3``), a gap
  of 2.12 um and the 40 um keep-out, 420.12 um in all.

Every partition's lower-left corner lies on the top's rows and sites and on
its M5 and M6 tracks (x a multiple of 0.432 um, y of 8.64 um), so that each
partition pin lies on a track of the top.

The spine carries the distribution bus (``dist_valid``, ``dist_data``,
``dist_hdr``) and the credit returns, 319 wires, from the front end to at most
two slices north or south. On the vertical layers M3, M5 and M7 that takes
about 5 um of tracks, or 10 um at half use, and the rest of the 20 um holds
the bus repeaters and the top's own cells. The channels between slices (40 rows, under the 12 um
limit) hold the ring link from one slice to the next and the repeaters of
the scan wires.

Partition placement
-------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_slice0``
     - 47.952, 8.64
     - R0
   * - ``u_slice1``
     - 47.952, 103.68
     - R0
   * - ``u_slice2``
     - 47.952, 198.72
     - R0
   * - ``u_slice3``
     - 47.952, 293.76
     - R0
   * - ``u_front``
     - 2.16, 120.96
     - R0

The slices stand in one column with their model ports on the east edge and
``u_slice0`` at the south, where the ring enters. The column ends below the
keep-out rather than moving the north slice west, so that all four slices meet
the east edge and the north strip west of the keep-out holds the restore
controller and the freeze ports. The front end is level with the middle of
the column (191.2 um, the centre of the column at 193.3 um taken down to
the 8.64 um grid), so that the bus runs at most two slice heights.

The keep-out at the north-east corner (144.032 to 184.032 um by 380.12 to
420.12 um) is a placement blockage with routing obstructions on M1 to M7. Rows
that would run into it end at its west edge, so that no tap or rail lies in
it, and the M7 straps stop at it. Only the M8 and M9 straps cross it.

Macros in the partitions
------------------------

Each register file has all its pins on its left edge, on M4. The files stand
upright, in R0 with the pins to the west or in MY with the pins to the east,
and always face a channel of logic. Every file touches the partition edge,
so that no short row is cut off between a file and the edge.

In the slice the files stand in four columns, each with one file flush with
the south edge and one with the north edge:

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Orientation
     - South, north
     - Pins face
   * - table A
     - 10.060
     - MY
     - table 0, table 1
     - decision channel
   * - table B
     - 42.372
     - R0
     - table 2, table 3
     - decision channel
   * - staging A
     - 50.764
     - MY
     - staging 0, staging 2
     - staging channel
   * - staging B
     - 70.164
     - R0
     - staging 1, staging 3
     - staging channel

The columns stand within half an M5 track of their planned places (10.044,
42.38, 50.74 and 70.116 um), so that every pin edge lies 0.024 um inside an
M5 track. An M5 routing obstruction 0.3 um to each side of every file's pin
edge, over its full height, makes the router reach the pins along M4 and
climb to M5 clear of the ends of the file's supply bars. Without it the
router left hundreds of spacing faults at the pin edges (see the run record
*Router faults at the register file pins*).

The record's header reaches the table files within a few microns of the
input register, and the decision logic and the 2,048-bit valid array sit in
the 24 um channel between the two table columns, where the table data and the
write enable of the newest-wins loop stay short. The staging files lie in the
middle of the west-to-east path (their channel is centred at 64.6 um), with
the staging write data coming from the west and the read data leaving for the
output register at the east edge. Staging file k holds data bits 64k to
64k+63, so files 0 and 1 take the south row, beside the low half of the data
pins on both edges. The bank queues, the scheduler and the output register
fill the 55.5 um east of the staging columns.

In the front end the column stands flush with the west edge, turned MY so that
the pins face east, toward the input register and the distributor. The data
files are in bit order from the south edge up and the header file is at the
top, beside the header pins.

Pins
----

Partition pins on the west and east edges are on M6 and those on the north
and south edges are on M5. Pins are spread evenly over their stretch of edge,
on tracks that no supply strap covers.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports (stretch in um from the south or west end)
   * - ``sre_slice``
     - west
     - ``cr_*`` (1 to 7), ``dist_data[127:0]`` (7 to 37), ``dist_valid``,
       ``dist_hdr``, ``clk``, ``rst_n`` (37 to 48), ``dist_data[255:128]``
       (48 to 78), ``ctl_*``, ``st_*`` (78 to 83)
   * - 
     - east
     - ``mw_data[127:0]`` (4 to 38), ``mw_valid``, ``mw_row``, ``mw_bank``,
       ``mw_credit`` (38 to 47), ``mw_data[255:128]`` (47 to 81)
   * - 
     - south
     - ``scan_in`` (2 to 10), ring inputs and ``scan_en`` (30 to 80),
       ``scan_out`` (124 to 132)
   * - 
     - north
     - ``ring_so`` (50 to 60)
   * - ``sre_front``
     - west
     - ``jin_data[127:0]`` (2 to 64.2), ``jin_valid``, ``jin_ready``, ``clk``,
       ``rst_n`` (64.2 to 76.2), ``jin_data[255:128]`` (76.2 to 120.4),
       ``jin_hdr`` (120.4 to 139.4)
   * - 
     - east
     - ``dist_data[127:0]`` (2 to 62.2), ``dist_valid``, ``dist_hdr``,
       ``cr_*`` (62.2 to 78.2), ``dist_data[255:128]`` (78.2 to 138.4)
   * - 
     - north
     - ``ctl_*``, ``st_*``, ``ring_si``
   * - 
     - south
     - ring inputs, ``ring_so``, scan
   * - ``windlass_sre``
     - west
     - ``jin_*`` level with the front end's pins, ``clk`` and ``rst_n``
       below the front end
   * - 
     - east
     - ``mwN_*`` level with the pins of ``u_sliceN``
   * - 
     - north
     - ``frz_*``, west of the keep-out
   * - 
     - south
     - ring and ``scan_en`` under the spine, ``scan_in`` and ``scan_out``
       under the slice column

The ring runs from ``ring_si`` on the top's south edge up the column
(``u_slice0`` to ``u_slice3``, each entering on the south and leaving on the
north), through the controller segment in the north strip and down through
the front end to ``ring_so`` on the south edge. The slices' scan ports are on
their south edges, because every scan port of the top is on the south edge.
The front end's pins over its macro column are placed by position, since the
pin placer will not put pins on an edge that a macro touches, although the
files block only M1 to M4.

Power grid
----------

The static drop of 3 % per rail is shared as 0.5 % in each partition and
2.5 % at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - partitions
     - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - 
     - M5
     - 0.12
     - 5.4
     - straps, VDD and VSS 0.192 apart; they cross the files' M4 bars
   * - 
     - M6
     - 0.288
     - 5.4
     - straps, the partition's supply pins
   * - top
     - M1, M2
     - 0.018
     - 0.54
     - rails in the top's rows, joined straight to M7
   * - 
     - M7
     - 0.544
     - 10.8
     - vertical straps over every partition and every top row
   * - 
     - M8, M9
     - 2.0
     - 10.8
     - straps from the bumps

A register file is 8.36 um wide, so every file lies under at least one pair of
M5 straps, and its M4 bars are joined to them. M6 and M8 are both horizontal,
so a via from M8 would land on a partition's M6 strap only where the two
happen to overlap, which differs from one slice instance to the next. The
vertical M7 straps cross every M6 strap of every instance wherever it stands.
The V6 cuts from M7 to the partitions' M6 straps use a pitch of 0.078 um, and
those from M8 to M9 a pitch of 0.114 um, because the default cut arrays break
the kit's via spacing rules there. The first drop analysis of the top set the bump plan:
bumps on every third M9 strap of each net, 42 um apart along it, each taken
as nine points across its pad (``flow/lib/bumps.py``, 60 bumps a net).

Scan
----

Synthesis maps every register to a ``DFFHQN`` flop (``x1`` to ``x3``). After
the floorplan each is replaced by the ``SDFH`` flop of the same drive and
threshold, keeping its name, with SE on ``scan_en``. The kit's scan flop
has only QN, which carries the inverse of SI in shift, so every chain inverts
at each stage. The clock gates are the RTL's own ICG cells, with SE on
``scan_en``, so they are in from the first placement.

After a first placement by wire length the chains are stitched by location.
Each chain takes the scan flops of one clock, found by tracing each clock pin
back through the clock gates to its port, in vertical strips of about 20 um,
north in one strip and south in the next. An even number of strips starts the
chain next to ``scan_in`` at the south-west and ends it next to ``scan_out``
at the south-east. No chain ends on the first stage of a synchronizer, so that
no scan output is driven from a flop that may be metastable.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain on ``clk``
     - Chain on ``ring_clk``
   * - ``sre_slice``
     - bit 0, 6,835 flops
     - bit 1, 41 flops
   * - ``sre_front``
     - bit 0, 1,108 flops
     - bit 1, 49 flops
   * - ``windlass_sre``
     - bit 10, 73 flops
     - bit 11, 76 flops

The top passes bits 0 to 9 straight to the partitions. Placement bounds the
fanout at 24, so ``scan_en``, the resets and ``ctl_clear`` get buffer trees.
The flow leaves ``scan_en`` free during placement. Under the function mode's
constant enable, every SI pin looks unused and the optimizer moved chain
connections behind inverters of the functional logic, which broke the chains.

Spare cells
-----------

The slice carries 72 spare gates (16 ``FAx1``, 8 ``XNOR2x1``, 12 ``NAND2x1``,
12 ``NOR2x1``, 8 ``AOI21x1``, 8 ``OAI21x1``, 8 ``INVx1``) with their inputs on
tie-low cells, one for every eight gates. They are placed after global
placement at the centre of the shard's decision registers, beside the version
compares, and marked dont_touch. The full adders give a 16-bit difference for
the modulo compare of the planned ECO, and the other gates its zero test and
select.

Placement results
-----------------

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with the scan flops and
clock gates in, 5 % OCV, the register files' 10 % derate and the locked
uncertainty (30 ps setup, 8 ps hold). Clocks are ideal, since no tree is
built yet. Figures on the register files rest on their typical-only view
and are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Newest-wins loop slack (ns)
   * - ``sre_slice``
     - +0.102
     - 0
     - -0.010
     - -0.608
     - +0.258
   * - ``sre_front``
     - +0.062
     - 0
     - -0.009
     - -1.539
     - 
   * - ``windlass_sre``
     - +0.275
     - 0
     - -0.006
     - -0.704
     - 

Every level meets 1.25 ns after placement, and the loop keeps more than the
100 ps that the modulo compare of the ECO needs. The hold misses are left to
the repair that follows the clock tree. The top is timed through the
partitions' views, which were written from their placed databases with ideal
clocks, so its figures are estimates until the partitions are routed.

Floorplan check
---------------

``flow/check_floorplan.tcl`` reads a level's placed DEF and holds it to the
targets above: utilization within 3 points, the keep-out, the edge and layer
of every port, the supply pins (M6 in the partitions, M9 at the top), the
register files' orientation and edge, the slice column and its channels, M7
straps of both supplies across every partition instance, the scan chains
(every flop on a chain, each chain on one clock and ending on no
synchronizer's first stage, every SE on ``scan_en``) and the routing layers
(M6 in the partitions and their abstracts, M7 at the top). It prints one line for
each check and ``N passed, N failed``, and exits 1 on any failure. It fails on
a slice with one table file turned to R180, and on one with a single SI
connection removed, and it fails when the DEF is missing.

Clock trees
-----------

Each tree is built on M5 wire values from a ``BUFx12f`` root with ``BUFx4``
and ``BUFx8`` leaves of at most 24 sinks, with a skew bound of 60 ps, just
under the port skew limit of 62.5 ps (5 % of 1.25 ns). The register files'
clock pins are taken off before the tree is built, and each file then gets a
buffer of its own beside the nearest leaf, driven from the same branch. The
input register's clock gate in each partition, whose enable comes straight
from the port side, is split into SLVT copies that each drive one cluster
of 24 registers, so that the gate sees the clock one cell ahead of its
registers (``split_clock_gates`` in each level's settings). Every input
gets a port buffer before the tree. The run record *Clock trees of the
partitions* has the figures.

At the top the tree builder balances the top's own registers against each
partition's latest register, taken from its view, while every port budget
counts from the mean. After the tree is built, the clock stage therefore
takes out buffers above the top's registers while that brings their mean
closer to the partitions' mean at both SS and FF. Each partition writes that
mean beside its views. The run record *Routing of the top* has the figures.

Routing
-------

The partitions route on M2 to M6 with the stock global adjustment of 0.25,
which leaves every layer under 42 % use. The repair after global routing
aims for 10 ps of setup slack, and hold is repaired with a margin of 10 ps
in both partitions (the slice's margin of 5 ps missed hold at sign-off by
2.2 ps on four ``dist_data`` inputs; see *Routing of the top*). Hold repair also covers the shift
mode's check on ``ring_capture`` at the same edge. Fill is plain fillers of
all three thresholds, with no decap cells after routing. Each level leaves,
in ``build/LEVEL/final/``, the database, ``final.def``, ``final.v`` and
``final.spef``, written in that order, and the GDS ``LEVEL.gds`` streamed
from the DEF with the platform's layer map. The register files have no GDS
and stay empty cells. The partitions' abstracts and timing views are written
from the routed database with propagated clocks and the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Router violations
     - Utilization
   * - ``sre_slice``
     - +4
     - +4
     - 0
     - 56.9 %
   * - ``sre_front``
     - +24
     - +8
     - 0
     - 57.6 %

Later changes
-------------

Every level is routed to GDS and signed off. The serial-arithmetic ECO is
taken on the slice's final database by ``flow/sre_slice/eco_serial.tcl``,
with the outline, pins and clock tree kept (see the run record *The
serial-arithmetic ECO on the routed slice*). The placement-level round in
``eco.tcl`` has not been used on a change.
