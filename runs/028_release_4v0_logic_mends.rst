Runs 35 and 36: five logic faults mended (release 4.0)
======================================================

Release 3.1 (``8481633``) showed five logic faults at its pins with legal input. Each is mended at its cause in the
RTL, each has a run in an extra bench of the standard grade's configuration that fails on release 3.1's RTL and passes
on the mended RTL, and the mended sources were laid out anew, in run 35 and, from an empty ``build/`` folder on a new
machine, in run 36 (``9ad6bb9``). Release 3.1's routed database was not on the machine, and the mends add 50 flops (a
four-entry position store in the frame timing, the held node fields and an SD result per side), move each transmit
port's enable flop onto the free ``ref_clk`` and change logic in five units (382 cells more in synthesis), so a new
build from the commit was chosen over a functional ECO. A new set of base layers with a change of logic takes a new
major number: release 4.0, ``REVISION`` 0x0040.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause in release 3.1
     - Mend
     - Run
   * - An APS evaluation can use the node ID of one ``NODE`` value and the ring size of another (east 0x02/0x70 and
       west 0x04/0x70 for a change from 0x0071 to 0x0037)
     - ``adm_aps.sv`` read ``node_id`` and ``ring_size_minus_one`` live in the state rules, in the walk of
       ``adm_aps_squelch.sv`` (one ring index a cycle) and again when the K-bytes were loaded
     - both fields are taken into ``node_held_q`` and ``ring_size_held_q`` at ``frame_tick``; the walk and the
       K-bytes use the held copy, the state rules the value of that cycle, which is the one taken
     - ``test=node_change``
   * - SD of a side changes one ``clk`` cycle before SF at a window end
     - ``adm_aps_monitor.sv`` shares one comparator, judging SD in the cycle of ``sd_step_q`` and SF in the next, and
       loaded each flag in its own cycle
     - SD's result is held in ``sd_result_q`` and loaded into ``sd_q`` with SF's
     - ``test=window_end``, ``test=window_evaluation``
   * - After a core clock stop a receive write meets the bank read of its address
     - ``adm_rx_write.sv`` takes the lead against one cycle's read position and address and writes two edges later,
       while the read side can advance at consecutive edges after a gap
     - a write whose address is read in its cycle is dropped (``write_dropped``); the assertion
       ``a_drop_recovers`` holds that the read is a jump or lies in a recovery that has no first address yet
     - ``test=clock_stop_write``
   * - Two restarts within 22 ``ref_clk`` edges send a column out of its place
     - ``adm_frame.sv`` restarted the transmit counter 22 edges after the latest restart (``system_count_q``), so a
       second restart within that time kept the first restart's timing from the counter while the strobes popped the
       columns requested under it
     - the transmit counter takes byte 0 of the requested position in the cycle before each strobe, from a four-entry
       store of requested positions by request number (``position_store_q``)
     - ``test=restart_pair``
   * - The forwarded clock's gate enable falls asynchronously at transmit reset
     - ``port_enable_q`` in ``adm_tx_port.sv``, the ``GATE`` of ``u_cg_line``, was cleared by the port's ``ref_clk``
       reset, which asserts at once
     - ``port_enable_q`` samples that reset on the free ``ref_clk`` and changes only at its rising edge, half a cycle
       before the gate's latch closes; in test mode it is still cleared straight from ``rst_n``
     - ``test=reset_entry``

The same causes were looked for elsewhere. ``NODE`` is read nowhere else, and no other flag pair shares a comparator.
No other unit writes a bank. Only the transmit counter followed a restart by a count. Of the other clock gates, the
transmit ports' own ``ref_clk`` gates (``u_cg_ref``) and the core's root gates also see their enables change at a
reset's assertion, but every flop behind them is then held in reset and the banks' write enables are low, and none
drives a pin; they are left as they are.

The first version of the forwarded clock's mend sampled the reset in test mode too. The locked bench's ``test=spi``
then failed: in test mode it lowers ``rst_n`` 5 ns after a rising ``ref_clk`` edge and expects every forwarded clock
low at the next falling edge. In test mode every reset comes straight from ``rst_n`` (plan, section Resets), so the
enable keeps its asynchronous clear there; the interface specification states both behaviours.

Tests
-----

Each run was built against release 3.1's RTL (``git archive 8481633 rtl``) and against the mended RTL, with the
sign-off's Verilator options and ``--assert``:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 3.1
     - Release 4.0
   * - ``test=node_change``
     - BENCH FAIL, 20 mismatches: ``NODE`` written 2 to 11 cycles after the request of position 684 gives east 02/70
       with west 04/70 (or 08/70 at 11 cycles)
     - BENCH PASS, 6 evaluations of the new ``NODE`` and 14 of the old
   * - ``test=window_end``
     - BENCH FAIL, 8 mismatches: ``SIDE_STATUS`` 0x0004, 0x000B, 0x000D and 0x0002 54 to 64 ns after the last B2 byte
     - BENCH PASS, 14 reads before and 10 after the change on each side
   * - ``test=window_evaluation``
     - BENCH FAIL, 2 mismatches: frames 9 and 11 send SD-R (0x85) on both lines
     - BENCH PASS, 12 frames idle and 10 switched east on SF
   * - ``test=clock_stop_write``
     - stopped by the assertion of ``adm_rx_write.sv`` at 210,292 ns (write and read of one bank address)
     - BENCH PASS
   * - ``test=restart_pair``
     - stopped by the assertion of ``adm_tx_port.sv`` at 125,469 ns (S1 + 24); with assertions cut out, 332 failed
       checks, the first a frame pulse missing over position 0 in all three ports
     - BENCH PASS
   * - ``test=reset_entry``
     - BENCH FAIL, 39 failed checks: after ``rst_n`` falls in the high half of a ``ref_clk`` cycle no high phase
       follows
     - BENCH PASS

The runs take about 6, 3, 3, 0.5, 2.7 and 0.2 s. The locked bench passes all twelve runs on the mended RTL at 7.518 ns;
at 6.430 ns the same three locked runs fail as on release 3.1, for the causes of their open rows. ``make
range-assert`` (45 runs with assertions) and ``make reset-x`` pass.

Verilator 5.046 evaluates the RTL's concurrent assertions without ``--assert`` as well: the sign-off's own build of
``test=clock_stop_write`` on release 3.1's RTL stops at the same assertion. The verification document said that the
sign-off's runs did not evaluate them; it now says that they do.

The closing gate in run 35's first build
----------------------------------------

The first build of run 35 (``5d64ed3``, whose RTL equals the release's and whose flow lacks the change below) stopped
at the closing gate after the limits round, as the gate is meant to:

.. code-block:: text

   final, slow corner, func, 6.43 ns: setup -0.225 ns (u_core/u_read/u_xbar/column_q[242]$_DFF_PN0_/D)
   setup at final, slow corner, func, 6.43 ns: u_core/u_read/u_xbar/column_q[242]$_DFF_PN0_/D (-0.225 ns),
       u_core/u_read/u_xbar/column_q[178]$_DFF_PN0_/D (-0.106 ns)

The limits round's guard had found seven crossbar select paths under 0 ns at its scaled extraction (-0.416 ns at
``column_q[242]``) with no hold buffer to shorten. The worst path ran from a ``source_q`` register through
``fanout29109`` and ``fanout30527`` (both ``sg13g2_buf_2``) and a ``sg13g2_nand4_1``. The slow ECO round had inserted
``fanout30527`` beside its driver for 8 loads about 460 um away, and judged its new net without parasitics, as the
rounds do; after the ECO route that net carried 0.41 pF, with 1.07 ns of slew:

.. list-table:: ``fanout30527/X`` and the path, slow corner, 6.430 ns
   :header-rows: 1

   * - Database and extraction
     - Net capacitance
     - Path slack to ``column_q[242]``
   * - slow ECO round, its own view (new net without parasitics)
     - 0.020 pF (pins only)
     - +0.438 ns
   * - ECO route, limits round's extraction (x1.176)
     - 0.408 pF
     - -0.416 ns

The guard now strengthens such a path when no hold buffer is left: the output with the most slew takes the next size
of its family if its slew passes 0.30 ns, or, for a gate with no larger size, a ``sg13g2_buf_8`` beside it when its
slew passes 1.0 ns, the two rules of the slow round. On the first build's ECO route it made four changes and every
gate session passed:

.. code-block:: text

   column_q[242]: fanout30527 sg13g2_buf_2 to sg13g2_buf_4 (1.31 ns of slew), 0.038 ns
   column_q[178]: source_q[258] sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2 (1.23 ns of slew), 0.160 ns
   column_q[248]: _48396_/Y (sg13g2_nand4_1, 1.74 ns of slew) sg13g2_buf_8 beside it, -0.192 ns
   column_q[248]: fanout30526 sg13g2_buf_2 to sg13g2_buf_4 (0.90 ns of slew), 0.134 ns
   gate: setup +0.163 ns at 6.430 ns, +0.217 ns at 7.518 ns (slow corner), hold +0.061 ns (fast corner)

A first try of that guard looped, inserting buffers without end: ``insert_buffer`` names its instance with a suffix
of its own (``guard_buffer_030536`` for ``guard_buffer_0``), so holding the buffer by the requested name held nothing
and the same gate was buffered again. The guard and the slow round's weak-driver step now hold the instance that the
tool returns. The slow round's pad and gate enable buffers use the same lookup by name and are not held either; this is
listed below and was not changed, since it would change the rounds' results.

The supplies of a held buffer
-----------------------------

With the guard, run 35's ECO stage was built again at ``adaca84`` on the first build's repair round, whose inputs
are the same. The gate passed with the figures above, and both sign-offs then failed the grid check on one cell, the
guard's ``guard_buffer_030536``, whose ``VDD`` and ``VSS`` were on no net, and could not run the IR check for it. The
guard had held the buffer before ``global_connect``, which passes over a held instance. Both rounds now connect each
such buffer's supplies and then hold it (``9ad6bb9``). The other checks of run 35's sign-offs that had ended passed
but the routing check's ``tool:`` row. Its DRC, LVS and mutant checks had not ended when the machine was replaced,
and its databases went with it.

Run 36
------

Run 36 is ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` of ``9ad6bb9`` in a new clone with an
empty ``build/`` folder on a new machine. The flow and views took 92 minutes (13:25 to 14:57, beside a CI run of the
same commit for the first 19), the two sign-offs 72 minutes and the own checks 15. The limits round's guard made the
same four changes, under the same names, as on run 35's first build, and the gate passed:

.. code-block:: text

   setup guard, func, slow corner, capacitance scaled by 1.176: 4 steps
   final, slow corner, func, 7.518 ns: setup 0.217 ns (spi_miso)
   final, slow corner, func, 6.43 ns: setup 0.163 ns (u_core/u_read/u_xbar/column_q[242]$_DFF_PN0_/D)
   final, fast corner, func, 6.43 ns: hold 0.061 ns (u_core/u_bank_e2/u_sram/A_DIN[15])

Both sign-offs gave SIGNOFF OPEN on the rows that release 3.1 left open, and the grid and IR checks passed:

.. code-block:: text

   SIGNOFF OPEN lena_adm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN lena_adm_155 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, routing; not applicable: ...
   OPEN  routing      5 of 6 items passed
           fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1297.000 2485.000 um, fsync on TopMetal2 ...

The ``top_layer`` item, a ``tool:`` row, was tried again with sign-off 1.6d and still counts the ports on TopMetal2
over the bond pads. The fast grade's other open rows are the three locked runs whose cases hold at 7.518 ns alone
(``ais_loc``, ``commit_switch``, ``idle``) and the gate-level, coverage and mutant checks that need every locked run.

.. list-table:: Release 4.0 (run 36) against release 3.1 (run 33)
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 36
   * - setup at 7.518 ns
     - +0.195 ns (``spi_miso``)
     - +0.217 ns (``spi_miso``)
   * - setup at 6.430 ns
     - +0.195 ns (``spi_miso``)
     - +0.163 ns (``column_q[242]``, crossbar select)
   * - core clock setup in ``make reports``, 7.518 and 6.430 ns
     - +1.350 and +0.262 ns
     - +1.251 and +0.163 ns
   * - hold, fast corner
     - +0.058 ns
     - +0.061 ns
   * - power, standard and fast grade
     - 106.54 and 111.23 mW
     - 107.21 and 112.00 mW
   * - IR drop
     - 0.44 and 0.50%
     - 0.49 and 0.56%
   * - insertion delay, slow corner
     - 3.357 ns
     - 3.454 ns
   * - bank clock lead, slow and fast
     - 0.804 to 1.211, 0.345 to 0.504 ns
     - 0.702 to 1.257, 0.300 to 0.531 ns
   * - idle power
     - 11.50 and 11.57%
     - 12.02 and 12.07%
   * - cells in synthesis, placed, cell area
     - 37,364, 54,411, 965,558 um2
     - 37,746, 54,887, 971,147 um2
   * - die rule in the 2,594 um outline
     - 2,586 um
     - 2,590 um
   * - spare reach
     - 91.1%
     - 94.0%
   * - CI, new clone, empty HOME
     - 18 min 28 s (``cea0094``)
     - 19 min 11 s (``9ad6bb9``, beside run 36's flow)

The core is sized from the synthesized area, so it grew by 3 um a side with the mends, and the die rule now leaves 4
um of the outline. The insertion delay rose by 0.097 ns to within 0.046 ns of its limit, and the idle share by half a
point; neither was traced to a unit against run 33, whose reports went with its machine.

Every own check passed at both grades: reset-x, read latency (5 cycles on all nine banks), range-assert (45 runs), die
rule, idle power, signal layers, fill rules, scan shift (24 chains, the same as run 35's scan stage), clock report at
both grades (port A to 1.60 ns and port B within 0.70 to 1.70 ns at 6.430 ns and -0.35 to 2.80 ns at 7.518 ns), spare
check and the ``REVISION`` ties (every bit from its low tie). ``make reports`` read full-load power on the workload's
activity at 114.99 and 120.08 mW and idle at 5.08 and 5.70 mW. ``make bonding`` rewrote ``doc/pads.rst`` and
``doc/bonding.png`` unchanged (87 wires, none crossing, longest 2.494 mm). ``runs/signoff.csv`` holds run 36's rows,
and the layout picture is of its database.

``make extra-gatesim`` on run 36's ``final.odb`` (committed after ``9ad6bb9``, so outside run 36's ``make signoff``)
ran the six new runs on the routed netlist:

.. code-block:: text

   PASS lena_adm_aps_tb  node_change          28.3 s
   PASS lena_adm_aps_tb  window_end           16.3 s
   PASS lena_adm_aps_tb  window_evaluation    13.1 s
   PASS lena_adm_port_tb clock_stop_write      3.7 s
   PASS lena_adm_port_tb restart_pair          6.6 s
   PASS lena_adm_port_tb reset_entry           1.1 s
   PASS extra-gatesim: 6 runs on the netlist of /work/r36/build/flow/final.odb

With the core sides of ``txe_data[0]`` and ``txe_data[1]`` swapped (``make extra-gatesim-selftest``), four of the
six runs fail on their verdicts (``node_change``, ``window_evaluation``, ``clock_stop_write``, ``restart_pair``).

What failed or went unchecked
-----------------------------

- The routing check's ``tool:`` row stays open, so neither grade is signed off.
- Run 35's sign-offs failed the grid and IR checks on one guard buffer without supplies, and ended before their DRC,
  LVS and mutant checks when the machine was replaced.
- The pad and gate enable buffers of the ECO rounds are meant to be held against later repairs, but ``set_dont_touch``
  finds no instance by the requested name, so they are not held. Nothing shows that it mattered.
- The new runs fail on release 3.1's RTL. Release 3.1's layout was not rebuilt, so they were not run on its netlist.
- ``make extra-gatesim`` runs without delays. The forwarded clock's gate and its latch window are judged in the RTL
  run ``test=reset_entry`` and by the sign-off's timing, not by a timed gate-level run.
- The two new benches repeat the pin list and some host tasks of the locked bench and of each other, because each was
  written on its own from the specification. ``scripts/extra_gatesim.sh`` repeats the verdict loop of
  ``scripts/range_assert.sh``, and its self-test case the pin swap of the scan self-test's case.
- ``test=clock_stop_write`` runs at a fixed 7.0 ns and the other new runs at the configuration's period; the new runs
  are not part of the fast grade's configuration.
- The rise in insertion delay and idle share was not traced to its cause.
