Routing of the top
==================

The top is placed and its tree built against the routed partitions' views.
Its global route used to overflow once hold was repaired; two fixes removed
the overflow. The detailed route then stopped on pin access at the
partitions, and two more fixes (Pin access, below) let it route with no
violation to GDS.

Cause
-----

Nearly every hold buffer sat on the model write outputs (``mwN_*``).
Classified by the end each one drives, the hold buffers after the failing
global route were:

.. list-table::
   :header-rows: 1

   * - End
     - Hold buffers
   * - ``mw0_data`` to ``mw3_data``
     - 3,712
   * - ``mwN_row``, ``mwN_bank``, ``mwN_valid``
     - 225
   * - everything else
     - 44

The top times these outputs against its reference register at the mean
arrival of its own registers. The tree builder balances the top's registers
against each partition's ``max_clock_tree_path``, which is the slice's
latest register (331 ps at SS), while the slice's mean is 265 ps. The top's
registers therefore came 69 ps after the partitions' mean at SS and 23 ps
after it at FF::

    clkbuf_leaf_1_clk  u_slice1/clk      ss=197.1 ff=112.1
    clkbuf_leaf_8_clk  18 regs           ss=528.0 ff=272.9

Behind ``u_slice2/clk`` at 105 ps the slice's view gives 172 ps to
``mw2_row[0]`` at FF, against the reference register at 290 ps. On
global-route estimates the reference moved to 320 ps, and the worst output
met hold by only 7.5 ps against the margin of 10 ps. Each buffer that repair
put in the 2.16 um strip gained little, and repair added 2,826 of them.

Fixes
-----

* Tree balance at the top. After the tree is built, the clock stage takes
  out buffers above the top's own registers while that brings their mean
  closer to the partitions' mean at both SS and FF. Each partition writes its
  mean arrival beside its views (``clock_arrival_CORNER.txt``).
* Hold budget on the slice's model writes. The slice now holds ``mw_*`` 55
  ps past its mean (``-min -55``), as derived in *Partition budgets*, so that
  its own repair buffers these outputs inside its own area. The slice was
  rerun from its clock stage, and its views were written again.
* A wider east margin was not tried, since the two fixes above remove the
  buffers rather than making room for them.

On the first run, the balance took out ``clkbuf_3_0_0_clk``. On the final
run, with the new slice views, it took out two stages::

    clock tree: top registers 59.0 19.8 ps after the partitions' at SS and FF
    clock tree: clkbuf_3_0_0_clk taken out, top registers 27.4 3.5 ps after the partitions' at SS and FF
    clock tree: clkbuf_4_0_0_clk taken out, top registers -4.1 -12.8 ps after the partitions' at SS and FF

Results
-------

.. list-table::
   :header-rows: 1

   * - Top
     - Before
     - Balance only
     - Balance and slice hold budget
   * - top registers after partitions, SS / FF (ps)
     - +69 / +23
     - +27 / +4
     - -4 / -13
   * - hold buffers, clock stage
     - 1,148
     - 16
     - 345
   * - hold buffers, global route
     - 2,833
     - 1,581
     - 116
   * - global route overflow
     - 4,305
     - 0
     - 0
   * - setup WNS SS after global route (ps)
     - 
     - +118
     - +167
   * - hold WNS FF after global route (ps)
     - 
     - +15
     - +14

The slice after its rerun has 26,006 cells (57.2 %) and no router
violations, with setup +8 ps at SS and hold +5 ps at FF on its extracted
parasitics. The quick sign-off of the slice (slack, electrical, clocks)
gave::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.00218 ns (at least 0), dist_data[44] to record_data[44]$_DFF_P_/D; 4 of 14918 endpoints miss
            fail hold/shift/FF: -0.00218 ns (at least 0), dist_data[44] to record_data[44]$_DFF_P_/D; 4 of 14918 endpoints miss
    PASS  clocks       16 of 16 items passed

The four misses, 2.2 ps on the distribution input, are not on the model
writes. The earlier slice passed the same check by 1.6 ps.

Pin access
----------

The next detailed route stopped with ``DRT-0073``: the router found no
access point for 1,307 partition pins (all of the front end's journal pins,
and every slice pin except those of the model write port). The partitions'
abstracts are written with every used layer blocked over the whole
partition, and that blockage covered the pins on M5 and M6 as well. It also
reached 23 nm past the partition's north and south edges, which shut the M5
pins there from outside.

Fixes:

* Pin notches. After the abstract is written, each signal pin gets a notch
  in the blockage of its layer, the pin grown by the spacing that the router
  keeps to wide metal (72 nm on M5 and M6). With the layer's plain spacing
  (24 and 32 nm) the route left 6,060 spacing markers between the top's
  wires and the blockage beside the pins, and 120 shorts where M5 pins were
  reached through M6; with the wide spacing and the notches cut through the
  blockage's overhang it left none.
* Partition origins on the top's tracks: x on a multiple of 0.432 um (sites
  and M5 tracks), y of 8.64 um (rows and M6 tracks). The slice column moved
  to x = 47.952 um, the south margin to 8.64 um and the channels to 10.8 um;
  the front end to y = 120.96 um.

The top then routed with no violation. Its later runs added output port
buffers (the sign-off's electrical check found 534 model write outputs with
no buffer), 2 um M8 and M9 straps at half the pitch (the drop was 4.4%
against 2.5%) and a wider cut pitch on its M2 to M7 vias (18,386 V6 spacing
markers in the deck). Each routed with no violation.

.. list-table::
   :header-rows: 1

   * - Top run
     - Router violations
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Cells
   * - pin notches at plain spacing
     - 6,184
     - 
     - 
     - 11,706
   * - pin notches at wide-metal spacing
     - 0
     - +130
     - +17
     - 11,131
   * - output buffers, denser M8 and M9, link hold budget
     - 0
     - +159
     - +7
     - 12,233

The figures are the flow's final stage; the sign-off's are in the run table.
