Release 2.1
===========

Release 2.1 is release 2.0 with each register file's read clock and write
clock gated by a clock gate of its own (74 gates: 16 in each slice, 10 in the
front end), laid out again at every level. The RTL is one patch,
``eco/1ghz-lp/register_file_clock_gates.patch``, applied after release 1.1's
three (``make sources-1ghz-lp``). The flow's clock stage takes each gate's
CLK pin off before the tree is built, swaps its master for ICGx4 LVT, and
puts it back where release 2.0 put the file's own clock buffer.

First pass
----------

Every level was synthesized and laid out from the sources of commit 81993f2
(``make layout-1ghz-lp``), then signed off in whole runs with
``--record`` (``signoff run signoff/LEVEL-1ghz-lp.toml --record -j 11``), the
slice, the front end and then the top. The pass needed no second layout:
every level met its timing in the flow, and sign-off gave SIGNOFF PASS at
each level. Release 2.0's figures are from the whole runs of the clean
checkout of commit aa258e9.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sre_slice`` 2.0
     - ``sre_slice`` 2.1
     - ``sre_front`` 2.0
     - ``sre_front`` 2.1
   * - Sign-off setup at SS / hold (ps)
     - +33.6 / +7.3
     - +28.6 / +6.8
     - +50.0 / +10.2
     - +43.7 / +6.8
   * - Power at the workload (mW)
     - 79.75
     - 39.27
     - 49.17
     - 35.92
   * - Static drop VDD / VSS (%)
     - 0.248 / 0.227
     - 0.163 / 0.260
     - 0.289 / 0.305
     - 0.260 / 0.230
   * - Cells at placement, SLVT share
     - 22,034, 4.01%
     - 22,006, 1.44%
     - 5,377, 0.45%
     - 5,293, 0.70%
   * - Cells in the final layout, SLVT share
     - 26,158, 3.32%
     - 25,436, 2.30%
     - 7,700, 0.51%
     - 6,934, 0.49%
   * - Sign-off time (s)
     -
     - 1,471
     -
     - 600

The top was laid out again with release 2.1's partition views
(``make layout-1ghz-lp``) on release 2.0's floorplan, grid and bumps (the
bumps file, ``signoff/windlass_sre-1ghz-lp.bumps.toml``, written from its
final DEF, holds the same points as release 2.0's).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``windlass_sre`` 2.0
     - ``windlass_sre`` 2.1
   * - Sign-off setup at SS / hold (ps)
     - +93.8 / +11.8
     - +85.7 / +14.2
   * - Power at the workload (mW)
     - 369.9
     - 194.7
   * - Static drop VDD / VSS (%)
     - 1.379 / 1.113
     - 0.679 / 0.555
   * - Sign-off time (s)
     -
     - 2,279

Power split
-----------

Sign-off's power check by group, in mW, on the whole workload run
(``test=workload``, 32,896.5 ns, function mode, TT). The macro group holds
the register files (each at its Liberty power plus the limits' 3.75 mW,
3.75 x 8 = 30 mW in the slice and 18.75 mW in the front end); internal,
switching and leakage power are the Liberty cut of the same total without
the added figure.

.. list-table::
   :header-rows: 1

   * - Group
     - ``sre_slice`` 2.0
     - ``sre_slice`` 2.1
     - ``sre_front`` 2.0
     - ``sre_front`` 2.1
   * - total
     - 79.75
     - 39.27
     - 49.17
     - 35.92
   * - macro (register files)
     - 74.11
     - 33.74
     - 46.40
     - 33.31
   * - clock
     - 2.05
     - 1.94
     - 0.66
     - 0.63
   * - sequential
     - 3.02
     - 3.03
     - 1.28
     - 1.27
   * - combinational
     - 0.57
     - 0.55
     - 0.82
     - 0.71
   * - internal
     - 46.85
     - 6.54
     - 28.66
     - 15.50
   * - switching
     - 1.85
     - 1.69
     - 1.11
     - 1.02
   * - leakage
     - 1.04
     - 1.04
     - 0.65
     - 0.65

The slice's eight register files fall from 74.1 to 33.7 mW, of which 30 mW
is the added figure: their clock-pin energy falls from 5.38 mW a file to
about 0.34 mW, in line with the table files' 3.2% and 1.3% and the staging
files' 5.3% and 13% duty cycles. The front end's five fall from 46.4 to
33.3 mW: the FIFO reads and writes in about half of the run's cycles, so its
clock pins still draw about half of release 2.0's. The gates themselves add
no visible clock power (clock group 2.05 to 1.94 mW in the slice).

Most of this saving comes from the idle half of the workload run, in which
the core only programs the ring and reads status. During a restore the
FIFO's register files are clocked in nearly every cycle, so they draw as
much as in release 2.0 (about 9.3 mW each), and the run's average
understates the drop during a restore. No drop limit depends on that: the
static drop is judged on the run's average current, as in every release.

Path classes
------------

Worst slack by class at SS from each level's final netlist and the flow's
extraction (``checks/path_classes.tcl``, which now also reports the enables
of the port clock gates and hold at the register files' inputs).
Register-file reads launch from the gated clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Release 2.0 (ps)
     - Release 2.1 (ps)
   * - ``sre_slice``
     - register-file reads
     - +103.3
     - +126.8
   * - ``sre_slice``
     - port clock gate enables
     - (no gate)
     - +171.3 (staging read gate, from the scheduler's pick)
   * - ``sre_slice``
     - hold at register-file inputs
     - +73.6
     - +89.0
   * - ``sre_slice``
     - decision to bank-queue write pointer
     - +42.6
     - +70.6
   * - ``sre_slice``
     - bank-queue write pointer to the free list
     - +111.2
     - +42.0
   * - ``sre_slice``
     - into the decision
     - +100.2
     - +80.0
   * - ``sre_slice``
     - model write port
     - +58.5
     - +59.3
   * - ``sre_slice``
     - inputs (``dist_valid``)
     - +33.3
     - +27.3
   * - ``sre_front``
     - FIFO read
     - +51.1
     - +52.3
   * - ``sre_front``
     - port clock gate enables
     - (no gate)
     - +59.2 (FIFO write gate, from the ingress's stream register)
   * - ``sre_front``
     - hold at register-file inputs
     - +80.1
     - +90.8
   * - ``sre_front``
     - journal ports
     - +47.2
     - +55.4
   * - ``sre_front``
     - outputs (``dist_*``)
     - +50.0
     - +47.6

The enables have room: the tightest, the front end's FIFO write gate, keeps
+59 ps against the gate's clock, which is earlier than the macro pin's. No
enable needed an earlier superset beyond the two written into the RTL (the
table's write gate on the decision stage, the FIFO's read gate on an
occupied head). The slice's worst path moved from the input register to the
input gate's copies (``dist_valid`` to ``u_input_gate.u_icg_3``), a path
that the register files do not touch; the other class changes are those of a
new placement.

Register-file clock arrival at SS, late, in ps, from the same extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers' mean (2.0 / 2.1)
     - Macro clock pins, mean (2.0 / 2.1)
     - Macro clock pins, range (2.0 / 2.1)
   * - ``sre_slice``
     - 255.2 / 260.5
     - 357.3 / 298.3
     - 293 to 376 / 228 to 321
   * - ``sre_front``
     - 155.1 / 166.1
     - 242.2 / 161.2
     - 146 to 275 / 128 to 211

Each gate stands beside the leaf buffer where release 2.0's file buffer
stood, on the same branch, but the macro pins are clocked 59 ps (slice) and
81 ps (front end) earlier on average than in release 2.0: release 2.0's
buffer drove both of a file's clock pins, and each ICGx4 drives one. So the
pins do not keep release 2.0's arrival; they sit closer to the registers'
mean. That helps the reads and the holds at the files' inputs (above) and
costs setup into the files' inputs, whose worst path (the FIFO read address,
+52.3 ps) still passes.

Drop maps
---------

Worst drop by tile in percent of 0.7 V (``checks/drop_map.py RUN NET
--tiles 4x2`` on the slice, north at the top), release 2.0 then 2.1, VSS:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 0, 2.0
     - x 33
     - x 67
     - x 100
     - x 0, 2.1
     - x 33
     - x 67
     - x 100
   * - 42
     - 0.212
     - 0.144
     - 0.121
     - 0.081
     - 0.158
     - 0.098
     - 0.157
     - 0.112
   * - 0
     - 0.121
     - 0.227
     - 0.167
     - 0.078
     - 0.260
     - 0.104
     - 0.085
     - 0.084

The slice's VDD peak falls from 0.248% to 0.163%, but its VSS peak rises
from 0.227% to 0.260%, at a clock buffer of the new tree in the south-west
tile (``clkbuf_4_2__f_clk``), where release 2.0's tree had no buffer of that
size; the register files' own tiles fall. The front end's peaks fall from
0.289% / 0.305% to 0.260% / 0.230%.

The top's classes, release 2.0 then 2.1 (ps): journal ports +90.0 /
+82.7, model write ports +101.6 / +103.0, freeze ports +135.8 / +128.1, front
end to slices +329.7 / +325.3, slices to front end +457.3 / +422.4,
controller to partitions +304.5 / +328.7, partitions to controller +553.3 /
+543.2.

Own checks
----------

On release 2.1's final netlists, layouts, RTL and the whole runs above
(``make checks-1ghz-lp``'s checks, run one by one):

* equivalence of each level's final netlist with release 2.1's RTL
  (``make equiv-1ghz-lp``): equivalent at all three levels, the port clock
  gates paired by name after the master swap;
* scan shift through every chain: pass, 12 chains at the top, the longest
  6,835 flops;
* four-state reset at 1.0 ns: every output known in every sample;
* SLVT and utilization at placement: 1.54% of 84,716 cells; slice 53.72%,
  front end 52.32%;
* flat timing at 1.0 ns: function mode setup +0.044 ns at SS, hold +0.007 ns
  at FF; shift mode setup +0.475 ns, hold +0.007 ns; no unconstrained
  endpoint in either mode;
* port register clocks: at most 18.9 ps from the mean (slice inputs, SS);
* summed drop: at most 0.940% (VDD, top and front end) of 3%;
* compare-path slack: stored +126.8, filter +218.6, forward +130.6 ps.

Mutants and faults
------------------

Sign-off's mutants on release 2.1's RTL: slice 30/30 and 18/20, front end
29/30 and 19/20, top 29/30 and 20/20. The survivors are power-intent
faults that no port shows, so each is planted as a fault of its
configuration and caught by the internal checks of ``make bench-1ghz-lp``:
the slice's table read enable without its quarter select
(``lp_table_read_any_part``), a FIFO read gate's scan enable stuck at 1
(``lp_fifo_gate_scan_en``), and a table file's read enable stuck at 1 at the
top (``lp_table_read``). The front end's control survivor, the idle without
its bank credits, is release 2.0's equivalent mutant. These three faults
were added after the whole runs above; each was seen to fail the merge run
on a planted copy.

Commands
--------

.. code-block:: sh

   make layout-1ghz-lp
   for level in sre_slice sre_front windlass_sre; do
     signoff run signoff/$level-1ghz-lp.toml --record -j 11 --out build/signoff/$level-1ghz-lp
   done
   CLASS_LEVEL=sre_slice CLASS_DEF=build/1ghz-lp/sre_slice/final/final.def \
     CLASS_SPEF=build/1ghz-lp/sre_slice/final/final.spef CLASS_SDC=build/1ghz-lp/constraints/sre_slice.sdc \
     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -exit checks/path_classes.tcl
   python3 checks/drop_map.py build/signoff/sre_slice-1ghz-lp VSS --tiles 4x2
