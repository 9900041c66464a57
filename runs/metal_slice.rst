Metal-only ECO on release 1.0's slice
=====================================

Release 1.1 clears each slice's ``credit_error`` in the cycle that loads the
status snapshot (see *Credit error bit* in the specification). Release 1.0's
base layers are taped out, so the change is taken on its final slice
database by ``flow/sre_slice/eco_metal.tcl`` into ``build/sre_slice-metal/``
with spare gates alone. No cell is created, destroyed, resized or moved,
fillers and tap cells included, and the stage runs no legalization, filler
removal, refill or repair. Before it starts, make checks release 1.0's
rebuilt slice against its base-layer fingerprint
(``fingerprints/1.0/sre_slice.txt``).

The run below is the stage of commit d8e612a on the release 1.0 slice of the
clean-checkout build of commit a622535.

Method
------

The bit's next-state logic is kept, and the spares go on its own feedback.
``flow/lib/metal_trace.py`` reads the database's netlist:

* The register ``u_scheduler.credit_error`` has only ``QN`` (net ``_04823_``,
  the inverted bit). Its next-state cone reads that net at one pin,
  ``_23905_/A1`` of an AOI21 whose other inputs are the surplus and the core
  reset.
* The load pulse is searched among the nets up to three gates past the
  snapshot's two named registers (``u_capture_sync.q`` and
  ``capture_last``). For each of the 47 nets, chains of one or two spare
  gates from the feedback and that net are simulated on 65,536 patterns
  against the wanted next state, which is the old logic fed the bit masked
  by the load. Six chains of two gates pass and none of one gate. Taken is
  the pulse net with the fewest loads, ``_12521_``, the snapshot's enable
  (core reset or load). Reset wins over the bit in the AOI21, so the reset
  term in that net changes nothing.
* The chain is ``QN | enable``: a NOR2 of ``_04823_`` and ``_12521_``, then a
  NAND2 with its inputs joined as the inverter. Joined into the netlist, it
  gives the new next state at the bit and leaves every other of the 8,848
  end points as it was.

The layout session takes the free NOR2 and NAND2 pair with the shortest
estimated wiring (68.2 um), releases their inputs from the tie cells,
connects them, moves the feedback pin to the chain's output, and destroys
the wires of the touched nets. An incremental global route and the router
then route those nets alone.

Results
-------

.. code-block:: text

   metal trace: u_scheduler.credit_error$_SDFF_PP0_ feedback _04823_ at 1 pins, pulse _12521_, 2 spares (nor2, inverter), 8848 end points checked
   metal: metal_gate_0 (nor2) on spare_40 (NOR2x1_ASAP7_75t_R)
   metal: metal_gate_1 (inverter) on spare_32 (NAND2x1_ASAP7_75t_R)
   metal: 6 nets touched: _04823_ _12521_ metal_net_0 metal_net_1 spare_tie_3_low spare_tie_4_low
   metal: 0 router violations left
   metal: 160198 cells, none created, destroyed, resized or moved

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 slice
     - Release 1.1 slice
   * - spares used
     - 
     - NOR2 1, NAND2 1 (as an inverter)
   * - free spares
     - FA 16, XNOR2 8, NAND2 11, NOR2 11, AOI21 8, OAI21 8
     - FA 16, XNOR2 8, NAND2 10, NOR2 10, AOI21 8, OAI21 8
   * - nets rerouted
     - 
     - 6: the feedback, the enable, the chain's two nets and two tie nets
   * - cells added / removed / moved / resized (sign-off ``frozen``)
     - 
     - 0 / 0 / 0 / 0
   * - router violations
     - 0
     - 0
   * - setup / hold slack, whole slice at sign-off (ps)
     - +26.4 / +6.0
     - +26.4 / +6.0

The new paths, on the stage's extracted database, in both modes (``scan_en``
held at 0 and at 1; the bit's D pin is timed in both):

.. list-table::
   :header-rows: 1

   * - Path through the chain
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``func`` and ``shift`` (ps)
     - +534.3
     - +184.6
     - +892.5
     - +78.7

The worst setup path through the chain starts at the registered core reset,
runs through five repair buffers and the snapshot's enable OR2, and reaches
the bit's D at 949 ps. The worst hold path is the bit's own feedback, 456 ps
at SS. The slice's worst setup and hold paths at sign-off are release 1.0's
port paths and do not cross the chain: ``dist_valid`` into the input
register's clock gates (+26.4 ps) and ``dist_data[95]`` into
``record_data[95]`` (+6.0 ps), both against the slice's input budgets.

Equivalence and sign-off
------------------------

* The stage's netlist against release 1.1's RTL (``make
  equiv-sre_slice-metal``): EQUIVALENT, exit 0. The same job run on release
  1.0's slice netlist gives NOT-EQUIVALENT (exit 1, first difference at
  ``ring_so``), so the proof tells the releases apart.
* ``signoff run signoff/sre_slice-metal.toml --only
  frozen,goals,equiv,rtl,slack``: frozen 5 of 5 (0 cells added, removed,
  resized and moved, 6 nets rerouted), equiv and rtl 6 of 6, slack 36 of 36.
  Goals could not pass in that partial run, since the outline's figure
  comes from the size check. The whole runs are in the run table.

The chain's nets run from the credit logic to the spare pool beside the
shard and back, so two of them are long. No slew, capacitance or fanout
limit is broken, so no spare pair was needed as a repeater.
