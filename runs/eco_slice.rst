Serial-arithmetic ECO on the routed slice
=========================================

The slice's version compares become modulo-65,536 serial arithmetic (the
filter with its operands swapped, the stored and forward compares with the
new body). The change is taken on the closed slice's final database, the
layout with the hold margin of 8 ps, by ``flow/sre_slice/eco_serial.tcl``
into ``build/sre_slice-eco/``. Outline, pins and clock tree are kept, and no
placed cell of the closed slice moves.

Method
------

Synthesis names only registers, clock gates and macros, so the cones to
replace are found by tracing (``flow/lib/eco_trace.py``):

* The closed netlist, written from the database, and the netlist synthesized
  from the patched RTL are simulated on the same 65,536 patterns at every
  register output, macro output and input port, with ``scan_en`` held low.
  Half of the patterns are random. In the other half every bus takes one of
  four 16-bit words of the pattern (a word, the next, the word 32,768 away and
  the one 32,767 on), so that equal and neighbouring versions meet often.
* 183 of the 8,824 common end points differ: the four table write enables,
  ``applied_last``, ``dropped_last``, ``newer_than_last``, the bank queues'
  write pointers and laps, and the staging buffer's free slots.
* A closed net and a new net that reach the same differing end points are
  tried as a cut: the closed net's fanout is simulated again with the new
  function in its place. The search starts from the nets that reach most
  end points, so one cut sits right behind the old compare logic. Four cuts
  cover all 183 end points: two copies of ``applied`` (the net and a repair
  copy of it), the free-slot update and the forward compare's register input.
* Each cut net is driven by a copy of the new netlist's cone, back to nets
  that the closed netlist already carries with the same function. Closed
  cells that then drive nothing are removed. The patched netlist agrees with
  the new one on every end point, on these patterns and on a second set.

A first version walked back from each end point gate by gate and kept a gate
wherever its inputs could take new functions. The two syntheses factor the
queue and free-slot logic differently, so it stopped early and gave 308 new
cells and 232 removed. The cut search gives 96 and 68.

The layout session then takes the new gates onto spare cells of the same
master where one is free, places the others at the centre of their pins,
takes fillers out of a 5 x 2.2 um box around each, and legalizes with every
closed cell locked. The touched nets lose their wires and are routed again
in one incremental session. Before detailed routing the new gates and their
nets alone are repaired for setup and hold on global-route estimates, with
every other cell and net dont_touch and every closed cell locked. Then the
router runs, fill is laid again, and the database is extracted as the final
stage does. The GDS and the views follow, one session a corner.

Cause of the repair step
------------------------

Without the repair the new cones, as synthesized, were far too slow. The
first run of the stage, which had no repair step, gave::

    figure: setup_wns_ss_ns -0.186
    figure: setup_tns_ss_ns -23.425
    FAIL compare slack sre_slice-eco stored: -88.7 ps (at least +10.0), u_shard.g_table[3].u_table.u_macro to u_staging.free_slots[0]$_SDFF_PP1_/D
    FAIL compare slack sre_slice-eco filter: -179.7 ps (at least +10.0), target_version[1]$_DFF_P_ to u_staging.free_slots[0]$_SDFF_PP1_/D

The worst path ran through ten new gates in LVT, none sized for its wire.
The repair of the new gates alone brought setup back to +34 ps. A second
fault showed there: the repair moved five closed cells by up to 0.5 um while
it made room for buffers, although they were dont_touch, so the closed cells
are now locked through the repair as well.

Results
-------

From the stage's log on the current closed layout::

    eco trace: 183 end points differ; 4 nets driven anew, 0 pins moved; 96 cells added, 68 removed; simulation agrees on 8824 end points
    eco: 96 new gates, 10 on spare cells
    eco: 2889 fillers removed around 86 new cells
    eco: at global route, setup -0.245 ns at SS, hold 0.007 ns at FF
    eco: repair added 78 buffers and resized 46 cells
    eco: after repair, setup 0.021 ns at SS, hold 0.007 ns at FF
    eco: 316 nets to route
    eco: 0 router violations left

Times in ps. The compare-path slack is ``make check-compare-slack`` (see the
project checks), the flow's figures are those of each final stage, and the
sign-off slack is ``signoff run --only frozen,goals,slack``. Figures on the
register files rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sre_slice``
     - ``sre_slice-eco``
   * - Compare slack, stored (SS)
     - +172.5
     - +97.0
   * - Compare slack, filter (SS)
     - +108.1
     - +186.1
   * - Compare slack, forward (SS)
     - +228.2
     - +329.7
   * - Newest-wins loop slack (SS)
     - +229
     - +201
   * - Flow setup WNS, SS
     - +29
     - +29
   * - Flow hold WNS, SS / FF
     - +5 / +7
     - +6 / +7
   * - Sign-off setup / hold, SS
     - 
     - +26.4 / +6.0
   * - Sign-off hold, FF
     - 
     - +7.1
   * - Router violations
     - 0
     - 0
   * - Cells (fill aside)
     - 26,127
     - 26,223
   * - Utilization
     - 57.32%
     - 57.40%

The filter and forward paths gained because the new cones take the
decision version straight from its register, ahead of the hold buffers that
the closed compare sat behind. The stored path lost 75 ps but keeps 87 ps
over the margin.

Changes to the closed layout, as the stage counts them and as sign-off's
frozen check reads them against the closed final DEF:

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
     - Frozen check
   * - Cells added
     - 86 new gates, 10 spares taken, 78 repair buffers
     - 164
   * - Cells removed
     - 68
     - 68
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - 46 new gates, none of the closed ones
     - 0
   * - Nets rerouted
     - 316 touched
     - 432
   * - Fillers
     - 2,889 taken out, laid again
     - not counted

The router also rewired about 116 nets that the change did not touch, to make room
for the new wires. Pins, outline and clock tree are unchanged, and the
frozen check passes with the 68 removed cells listed, which the stage
writes to ``signoff/sre_slice-eco.frozen.toml``. The slice's LEF abstract is
the same file as the closed one, and the clock arrival at the registers
moved by at most 0.3 ps at each corner.

Equivalence
-----------

``make equiv-sre_slice-eco`` proves the ECO slice's final netlist equal to
the patched RTL, with the hints of the patched synthesis::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

The first tries ended with no answer (exit 2, "no relation between the
registers was found"), with either synthesis's hints, without hints, with a
reset named, and on the closed slice's own final netlist against its own
RTL as well. The cause is the clock stage's eleven copies of the input
register's clock gate (``u_input_gate.u_icg_1`` to ``_11``), which have no
partner in the reference. The job now takes them back into the original in
its copy of the netlist (``tools/merge_gate_copies.py``), after it has shown
that each copy's clock, enable and test enable come from the original's
nets through buffers and inverter pairs alone. The proof then takes under
half a minute. The closed slice's final netlist against the patched RTL
fails the same job (exit 1, 2,740 points that differ), as it must.

What was not done or not seen
-----------------------------

* Only 10 of the 72 spares match a master of the new gates (eight
  ``INVx1``, a ``NAND2x1`` and a ``NOR2x1``). Synthesis maps the compares to
  AO and OA gates, and the spare cluster lies 15 to 42 um from the targets of
  the gates that took a spare.
* The repair runs on global-route estimates. The extracted result is the
  figure above, and no second repair round was needed.
* Detailed routing never stopped with DRT-1231, so the stage has no step for
  it.
* The goal on ``die_area_um2`` had no figure in the run with ``--only
  frozen,goals,slack``; it is measured in a whole run.
* The bad input of the compare-path check is run by hand, not yet planted as
  a fault.
