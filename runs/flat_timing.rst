Flat timing against the levels' own figures
===========================================

The flat timing check (``checks/flat_timing.tcl``) reads the final netlist
of every level with sign-off's parasitics and times the whole design against
the top's constraints. At SS its worst setup reads +112 ps on the closed
design and +74 ps on the ECO design, while the slice alone reads +30.4 ps
(closed) and +26.4 ps (ECO) at sign-off. We read the worst paths of both
designs in both modes on the clean-checkout build of commit a622535, and the
worst paths of each level in its own sign-off reports and in sessions of the
level alone.

Cause
-----

The figures differ because they are set by different paths, not because the
same path is timed differently.

* Each partition's sign-off figure is a port path, and it rests on a port
  budget. The slice's worst setup is ``dist_valid`` into the enable of the
  input clock gate (``u_input_gate.u_icg_10``, a clock gating check), with
  the 975 ps input delay of the distribution bus. The front end's is
  ``u_distributor.dist_hdr[1]`` to its output against the 975 ps output
  delay. Flat, both links run from the front end's registers over the top's
  wires into the slices, and they read +734 ps and +663 ps. The enable
  arrives 319 ps after the clock at its launching register, while the
  budget has it arrive 1,007 ps after the slice's mean clock arrival.
* The flat figure is an internal register-to-register path, and it rests on
  the real path. On the closed design it is the front end's FIFO read
  (header macro to the read address of data macro 3), at +112.4 ps flat and
  +112.4 ps alone. On the ECO design it is the slice's newest-wins loop
  through the serial compare into a bank queue's write pointer, at +74.3 ps
  flat and alone. The ECO took the slice's worst internal path from
  +114.8 ps to +74.3 ps. The slice's sign-off figure does not show this,
  because its port path stays worse.
* The top's own figure (+161.4 ps, ``jin_valid`` into the front end's view)
  rests on the top's 500 ps input budget, which is the chip's. Flat, the same
  port into ``u_front/u_ingress.jin_ready`` reads +156.2 ps.

Hold behaves the same way. The slice's hold at FF is an internal scan path
(``QN`` to ``SI`` between two bank queue entries), +7.1 ps alone and
+7.08 ps flat in both designs. Its hold at SS (+10.1 ps closed, +6.0 ps ECO)
is the ``dist_data[95]`` input against the 20 ps hold budget. Flat, that
input reads +223 ps at SS.

No internal path that we read is worse alone than flat. The top's tree puts
160 to 300 ps ahead of each partition's clock pin at SS, on the launch and
the capture side alike. Clock reconvergence pessimism removal takes back the
derate on that common part, and the uncertainty (30 ps setup, 8 ps hold),
the 5% derates, the 10% on the register files and the exceptions are the
same at both levels, so the slack agrees to 0.01 ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Session
     - Launch clock (ps)
     - Capture clock (ps)
     - Reconvergence credit (ps)
     - Slack (ps)
   * - front end FIFO read, setup SS
     - alone
     - 270.2
     - 195.8
     - 6.9
     - +112.38
   * - front end FIFO read, setup SS
     - flat
     - 556.5
     - 450.3
     - 38.8
     - +112.39
   * - ECO slice loop to ``write_pointer[3]``, setup SS
     - alone
     - 314.8
     - 243.6
     - 11.4
     - +74.27
   * - ECO slice loop to ``write_pointer[3]``, setup SS
     - flat (``u_slice3``)
     - 507.1
     - 413.2
     - 34.2
     - +74.27

The four slowest internal setup endpoints of the closed slice read +114.82,
+120.56, +127.31 and +128.35 ps both alone and flat.

What the flat check left out
----------------------------

In shift mode the flat check timed no register behind a clock gate. The
kit's clock gates give one of their CLK to GCLK arcs a ``when`` condition,
and with ``scan_en`` held at 1 the timer disables the gate's clock arcs::

    u_slice0/u_queues.g_queue[0].g_entry[0].u_entry_gate.u_icg CLK GCLK constant SE=1

On the closed design 39,594 endpoints were left without a constrained path
in shift mode: 17,700 scan inputs and 16,652 data inputs of the slices, the
register file address and write pins, the front end's distributor and
ingress registers, 1,068 model write outputs and five scan outputs. The
worst hold at FF then read +8.90 ps (closed) and +8.59 ps (ECO) on a scan
path of the valid array, which no gate clocks, while the slice's own shift
run reads +7.1 ps on the bank queue path. Sign-off reads the kit's
sequential cells without that condition, so the levels time these
registers. Function mode was not affected (no endpoint left out).

The script now reads a copy of the sequential Liberty without the condition,
and it fails when any endpoint is unconstrained (``check_setup
-unconstrained_endpoints``), so that a clock that stops at a gate or a tie can
no longer pass unseen. With it, both modes report 0 unconstrained endpoints,
and the function mode figures are unchanged.

Everything else we looked for was timed alike. Both clocks and both modes
are timed, and every report holds the groups ``clk``, ``ring_clk`` and
``path delay``, the same three as the levels' (no asynchronous group exists,
since every reset is synchronous). The minimum over the worst path of each
group is therefore the worst path. The partitions' exceptions (the
``clk`` to ``ring_clk`` bound and false hold, the false hold and nine-cycle
setup of ``ring_capture``) stand in the top's constraints as well, and the
top's own bound names only its settings registers. Every driver with a load
has parasitics. Reading all parasitics again after the constraints moved
none of the worst output port paths, so the port loads that the constraints
set after the parasitics are timed.

Results
-------

Worst flat paths, with the levels crossed and the propagated clock at each
end. The clock arrivals of the ``path delay`` group are not counted, since
that bound ignores clock latency.

.. list-table::
   :header-rows: 1

   * - Design, mode, check
     - Slack before (ps)
     - Slack after (ps)
     - Start
     - End
     - Levels crossed
     - Clock at start / end (ps)
   * - closed, func, setup SS
     - +112.4
     - +112.4
     - ``u_front/u_fifo.u_header.u_macro``
     - ``u_front/u_fifo.g_data[3].u_data.u_macro`` (``raddr_in[3]``)
     - front end only
     - 556.5 / 450.3
   * - closed, func, hold FF
     - +7.08
     - +7.08
     - ``u_slice1/u_queues.g_queue[2].g_entry[17].entry[8]``
     - ``u_slice1/u_queues.g_queue[6].g_entry[15].entry[6]`` (``SI``)
     - slice only
     - 223.2 / 261.2
   * - closed, shift, setup SS
     - +615.4
     - +615.4
     - ``u_settings.update_abort``
     - ``u_controller.state[1]``
     - top only
     - not counted
   * - closed, shift, hold FF
     - +8.90
     - +7.08
     - ``u_slice0/u_queues.g_queue[2].g_entry[17].entry[8]``
     - ``u_slice0/u_queues.g_queue[6].g_entry[15].entry[6]`` (``SI``)
     - slice only
     - as in function mode
   * - ECO, func, setup SS
     - +74.3
     - +74.3
     - ``u_slice3/u_shard.decision_index[0]``
     - ``u_slice3/u_queues.g_queue[6].write_pointer[3]``
     - slice only
     - 507.1 / 413.2
   * - ECO, func, hold FF
     - +7.08
     - +7.08
     - ``u_slice0/u_queues.g_queue[2].g_entry[17].entry[8]``
     - ``u_slice0/u_queues.g_queue[6].g_entry[15].entry[6]`` (``SI``)
     - slice only
     - 227.1 / 265.7
   * - ECO, shift, setup SS
     - +615.4
     - +615.4
     - ``u_settings.update_abort``
     - ``u_controller.state[1]``
     - top only
     - not counted
   * - ECO, shift, hold FF
     - +8.59
     - +7.08
     - ``u_slice0/u_queues.g_queue[2].g_entry[17].entry[8]``
     - ``u_slice0/u_queues.g_queue[6].g_entry[15].entry[6]`` (``SI``)
     - slice only
     - as in function mode

The other figures of the check are the same before and after: hold at SS
+21.7 ps (closed) and +21.4 ps (ECO), from ``u_status.u_snapshot.snapshot[3]``
to ``u_scheduler.released`` inside a slice, in both modes, and setup at FF
+416 ps (function) and +953 ps (shift) in both designs.

Each level's own worst path, and the same path flat:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Path
     - Rests on
     - Alone (ps)
     - Flat (ps)
   * - slice, setup SS
     - ``dist_valid`` to ``u_input_gate.u_icg_10``
     - 975 ps input delay
     - +30.4 (ECO +26.4)
     - +734.3 to +849.4 over the four slices (ECO +734.8 to +850.0)
   * - slice, setup SS, internal
     - ``u_shard.decision_version[0]`` to the ``u_shard.g_table[1]`` macro
       (``wen_in``), in the ECO ``u_shard.decision_index[0]`` to
       ``u_queues.g_queue[6].write_pointer[3]``
     - real path
     - +114.8 (ECO +74.3)
     - +114.8 (ECO +74.3)
   * - slice, hold FF
     - bank queue scan path, as above
     - real path
     - +7.1 (ECO +7.1)
     - +7.08 (ECO +7.08)
   * - slice, hold SS
     - ``dist_data[95]`` to ``record_data[95]``
     - 20 ps hold budget
     - +10.1 (ECO +6.0)
     - +223.3 (ECO +222.6)
   * - front end, setup SS
     - ``u_distributor.dist_hdr[1]`` to ``dist_hdr[1]``
     - 975 ps output delay
     - +62.4
     - +662.8 into ``u_slice3/record_index[1]``
   * - front end, setup SS, internal
     - FIFO read, as above
     - real path
     - +112.4
     - +112.4
   * - front end, hold SS
     - ``cr_write_valid[0]`` to ``u_distributor.write_valid[0]``
     - 20 ps hold budget
     - +8.3
     - +105.7 at SS and +49.5 at FF (worst over ``cr_write_valid``)
   * - top, setup SS
     - ``jin_valid`` into the front end
     - top's 500 ps input budget
     - +161.4
     - +156.2 into ``u_front/u_ingress.jin_ready`` (ECO +155.7)
   * - top, hold FF
     - ``mw1_credit`` into ``u_slice1``
     - top's input budget
     - +12.9 (ECO +12.8)
     - +25.4 into ``u_slice1/credit``

The slice's sign-off path, and the same enable flat::

    0.9750    1.2793 ^ input external delay
    0.0068    1.3113 ^ u_input_gate.u_icg_10/ENA (ICGx2_ASAP7_75t_SL)
                                        0.0304   slack (MET)

    Startpoint: u_front/u_distributor.dist_valid[3]$_SDFF_PP0_
       6.97  788.77 ^ u_slice3/u_input_gate.u_icg_10/ENA (ICGx2_ASAP7_75t_SL)
             734.28   slack (MET)

The check's shift run before and after the change::

    PASS hold shift ff: worst slack +0.009 ns
    flat timing shift: 5 passed, 0 failed

    PASS endpoints shift: 0 unconstrained
    PASS hold shift ff: worst slack +0.007 ns
    flat timing shift: 6 passed, 0 failed

What was run
------------

* ``make check-flat-timing`` with ``SIGNOFF_DIR`` set to the sign-off folder
  of the clean-checkout build of commit a622535, and for the ECO design with
  a folder of links as ``checks-eco`` makes (the ECO slice's run, the front
  end's, and ``windlass_sre-eco``). The changed script is the working tree
  on top of commit 9c0a05d, and the script as committed ran on the same
  inputs for the figures before. Each mode takes about five minutes on four
  threads.
* Sessions of our own in OpenROAD's ``sta`` on the same inputs. The flat
  design was loaded as the check loads it and read with ``report_checks
  -format full_clock_expanded`` from, to and through the paths above,
  ``check_setup`` and ``report_disabled_edges``. The slice, the ECO slice and
  the front end were timed alone in function mode at SS and FF with their
  own constraints, read between two reads of their parasitics. The slice's
  port path reads +31.7 ps there against sign-off's +30.4 ps, so the port
  paths above are taken from sign-off's reports and only the internal ones
  from these sessions.

Bad input. The slice's decision clock gate (``u_shard.u_decision_gate.u_icg``)
with its ``CLK`` tied to 0 in the final netlist leaves the decision registers
unclocked. The check as committed passes on it with the same figures, and
the changed one fails, on sign-off's inputs and on the flow's
(``FLAT_INPUTS=flow``)::

    FAIL endpoints func: 17972 unconstrained, first u_slice0/u_queues.g_queue[0].g_entry[0].entry[0]$_DFF_P_/D
    flat timing func: 5 passed, 1 failed

On the flow's unchanged inputs of the same build the changed check passes in
function mode, with setup +105 ps at SS.

Not checked
-----------

* The flat figure of commit 68d121d (+51 ps) matched the front end's own
  +51.3 ps there. That layout can't be rebuilt and its reports were not kept,
  so the path that set it is not known.
* The flat check times SS and FF only. The levels' own hold figures at TT are
  no worse than at FF and SS.
* Pulse width, minimum period, slew, capacitance, fanout and clock skew are
  not part of the flat check.
* Why the timer disables the gate's clock arcs under the ``when`` condition
  was not traced inside the timer. The effect is shown by the disabled arcs
  and by the endpoint count, and it goes away with the condition removed.
* The unconstrained endpoints of the ECO design before the change were not
  counted. Its shift hold moved from +8.59 ps to +7.08 ps, as on the closed
  design.
* The 5 ps between the top's own +161.4 ps and the flat +156.2 ps at
  ``jin_valid`` was not followed up.
