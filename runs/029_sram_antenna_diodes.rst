Run 37: antenna diodes at the SRAMs (release 4.0)
=================================================

A GDS check of release 4.0's layout at ``04d5c18``, with the metal and the gates inside the SRAMs, found three nets
over the kit's antenna rule of 200 (metal area over gate area, summed up the layers): ``A_ADDR[5]`` of banks a0 and
a1 at 253 and 230 on Metal2, and ``A_DIN[4]`` of bank w1 at 221 on Metal3. The router's ``check_antennas`` reads
the SRAMs from their abstract, without the metal and gates inside them, and the kit's own antenna deck counts a gate
as protected once any driver or diode joins its net, at any layer; the kit's rule counts a driver or diode only from
the layer that joins it to the gate. Neither the flow nor the sign-off saw the three nets.

Run 37 built release 4.0's sources with the flow changes below, from an empty ``build/`` folder on a new machine,
and the project now runs the strict form of the kit's deck on the final GDS as an own check.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``c14d48a``, ``21a66f5``
     - ``make antenna-strict``: the kit's antenna deck, made strict at run time by three edits, on the final GDS
       (``scripts/antenna_strict.sh``), and its verdict (``scripts/antenna_report.py``): a gate fails over a metal
       ratio of 220 (the rule's 200, with the 220 that the strict form allows), at a via ratio of 20, or on any other
       antenna rule; gates from 200 to 220 are listed as standing. ``make antenna-strict-selftest`` (in ``make ci``)
       draws a 0.5 um2 gate under a 150 um2 Metal1 plate with a diode on its net: joined through Metal2 it must fail
       (the kit's deck passes it), joined on Metal1 it must pass.
   * - ``2df819d``
     - ``flow/macro_diodes.tcl``: a ``sg13g2_antennanp`` for each SRAM input, beyond the pin edge's halo and the
       capture registers' row, and for each gate that an SRAM output drives, at the gate. The global route stage adds
       them before its legalization; the repair round, the ECO rounds and the limits round add those that their
       changes leave without a diode within 60 um.
   * - ``9717460``
     - the typical ECO round's clock split also takes the registers of the same net within 150 um of a clock pin
       over the limit (below)
   * - ``5927e1c``
     - ``final.odb`` is touched once the closing gate passes (below); no stage result changes

Diodes
------

The nine SRAMs have 308 inputs each and 64 outputs, and their outputs drive 288 gates: 3,060 pins in all, which took
3,044 diodes at the global route stage (a few tie nets serve neighbouring pins with one) and 8 more in the repair
round. In a trial on this run's placed database (``macro_diodes``, then ``detailed_placement``), legalization moved
cells by 0.3 um on average and 34.9 um at most, raised the wire length estimate by 1%, and left 25 pins of banks a0,
a2 and w2 without a diode within 40 um, the first reach tried; all had one within 60 um, the reach set. After each
stage of run 37 every pin had a diode within 60 um:

.. code-block:: text

   global route:  antenna diodes 3222, 3044 of them at the SRAMs' inputs and the gates that their outputs drive
                  SRAM pins and gates without a diode within 60.0 um after legalization: 0
   repair round:  8 antenna diodes added at the SRAMs' inputs and the gates that their outputs drive
                  detailed route: 0 violations, 0 antenna nets after 1 repair rounds; 3265 antenna diodes
   ECO and limits rounds: 0 added; SRAM pins and gates without a diode within 60.0 um: 0

The final database holds 3,271 diodes, 3,052 of them the SRAMs' (16,600 um2 of cells around the banks' pin edges).
The sign-off's cell area rose from 971,147 um2 in run 36 to 986,302 um2, and its count of placed cells, which takes in
the diodes, from 54,887 to 57,637, against the ceiling of 62,000.

The clock split of the typical round
------------------------------------

The first build of run 37 stopped at the closing gate: the clock pin of ``line_data_q[2]`` in the west transmit port
was at 0.195 ns at the typical corner, against the 0.150 ns limit, in all four typical sessions. The port's gated
``ref_clk`` tree had come out with ``line_data_q[2]`` and ``line_data_q[3]`` on one level-3 net, 600 um from its
driver. The typical ECO round split off ``line_data_q[3]`` (0.138 ns, over the round's 0.135 ns) behind a
``sg13g2_buf_8`` and left ``line_data_q[2]`` at 0.123 ns; the net's new route then put ``line_data_q[2]`` at
0.195 ns. The round now splits off the registers of the net within 150 um of one over the limit with it. The ECO stage
was built again at ``9717460`` on the same repair round's database, and took both registers behind the buffer:

.. code-block:: text

   2 clock pins of clknet_3_2_0_clk_gated_u_core_u_tx_west_u_cg_ref__regs over 0.135 ns or within 150.0 um of one,
     behind eco_clock_buffer_030523 at (515.5, 1844.6)
   final, typ corner, func, 7.518 ns: clock-pin slew 0.105 ns (u_core/u_read/mask_q[29]$_DFFE_PN0P_/CLK), 0 pins over 0.150 ns

The limits round changed nothing (no pin over a limit, no net in pieces, no guard step) and kept the ECO route's
database by copying it, which keeps its time cut to the second. ``final.odb`` was then older than ``eco_route.odb``,
so the next ``make signoff`` ran the limits rounds and the gate again and stopped at the stage record, whose start only
the first ECO round writes. The database is now touched once the gate passes. For run 37's sign-off, ``final.odb``,
unchanged, was given a time one second after ``eco_route.odb`` by hand.

Run 37
------

Run 37 is ``make gds views THREADS=4 ROUTE_THREADS=8`` from an empty ``build/`` folder on a new machine (12:04 to
13:20 for the first build, whose ECO stage the gate stopped; 13:22 to 13:43 for the ECO stage again at ``9717460``),
then ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` at ``5927e1c`` with every stage up to date
(14:02 to 15:04 for the two sign-offs, then the own checks). The commits from ``9717460`` to ``21a66f5`` change no
stage input. The gate passed:

.. code-block:: text

   setup guard, func, slow corner, capacitance scaled by 1.176: 0 steps
   final, slow corner, func, 7.518 ns: setup 0.259 ns (spi_miso)
   final, slow corner, func, 6.43 ns: setup 0.259 ns (spi_miso)
   final, fast corner, func, 6.43 ns: hold 0.059 ns (u_core/u_read/u_xbar/g_slot[28].lane_q[1]$_DFF_PN0_/D)

Both sign-offs gave SIGNOFF OPEN on the rows that run 36 left open:

.. code-block:: text

   SIGNOFF OPEN lena_adm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN lena_adm_155 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, routing; not applicable: ...
   OPEN  routing      5 of 6 items passed
           fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1297.000 2485.000 um, fsync on TopMetal2 ...

The ``top_layer`` item, a ``tool:`` row, was tried again with sign-off 1.6d and still counts the ports on TopMetal2
over the bond pads. The sign-off's own ``antenna`` check passed, as it did on run 36; it reads the router's view.

``make antenna-strict``, part of ``make signoff``, ran the strict deck on run 37's final GDS, with seal ring and fill,
on 4 threads:

.. code-block:: text

   strict antenna deck on /work/main/build/flow/final.gds: 1359 s, 4 threads
   FIGURE antenna_gates_over_limit 0
   FIGURE antenna_gates_standing 0
   FIGURE antenna_worst_metal_ratio 0.0
   PASS antenna-strict: 0 gates over the limit (metal ratio over 220 against the rule's 200, via ratio 20 or more,
     or another antenna rule), 0 between 200 and 220

The deck marks only gates at the rule or over, so no gate of the chip reaches 200 on any layer or 20 on the vias. As
a probe of the check on this layout, the GDS streamed from the first build's ECO route database (without seal ring
and fill) was run twice: as streamed it passed with no marker (1,001 s, 3.3 GB), and with all 3,276 instances of
``sg13g2_antennanp`` taken out of it (the SRAMs' diodes and the router's) it failed 830 gates, 742 of them inside the
SRAMs, up to a metal ratio of 638 on an SRAM gate and 876 on a clock gate (``sg13g2_slgcp_1``). The verdict first stopped on that case
with an error, since the layout then had the diode as a second top cell; it now reads the named top cell
(``21a66f5``).

.. list-table:: Run 37 against run 36
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 37
   * - setup at 7.518 ns (sign-off)
     - +0.217 ns (``spi_miso``)
     - +0.259 ns (``spi_miso``)
   * - setup at 6.430 ns (sign-off)
     - +0.163 ns (``column_q[242]``, crossbar select)
     - +0.259 ns (``spi_miso``)
   * - core clock setup in ``make reports``, 7.518 and 6.430 ns
     - +1.251 and +0.163 ns
     - +1.400 and +0.312 ns
   * - hold, fast corner
     - +0.061 ns
     - +0.059 ns
   * - power, standard and fast grade (sign-off)
     - 107.21 and 112.00 mW
     - 107.22 and 112.01 mW
   * - IR drop
     - 0.49 and 0.56%
     - 0.50 and 0.57%
   * - insertion delay, slow corner
     - 3.454 ns
     - 3.441 ns
   * - bank clock lead, slow and fast
     - 0.702 to 1.257, 0.300 to 0.531 ns
     - 0.725 to 1.194, 0.316 to 0.489 ns
   * - idle power
     - 12.02 and 12.07%
     - 12.02 and 12.07%
   * - cells in synthesis, placed, cell area
     - 37,746, 54,887, 971,147 um2
     - 37,746, 57,637, 986,302 um2
   * - die rule in the 2,594 um outline
     - 2,590 um
     - 2,590 um (4.24 um to spare)
   * - spare reach
     - 94.0%
     - 94.0%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Every own check passed, and ``make signoff`` ended with exit status 0: reset-x, read latency (5 cycles on all nine
banks, both grades), range-assert (45 runs), die rule (2,590 um, 4.24 um to spare), idle power (12.02 and 12.07%),
signal layers, fill rules, scan shift (24 chains, the same as run 36's), the six timing corner case runs on the routed
netlist (``make extra-gatesim``), ``make antenna-strict``, clock report at both grades (insertion at most 3.441 ns;
bank lead 0.725 to 1.194 ns slow and 0.316 to 0.489 ns fast), spare check (reach 94.0%) and the ``REVISION`` ties
(every bit from its low tie). ``make reports`` read full-load power on the workload's activity at 115.00 and 120.09 mW
and idle at 5.08 and 5.71 mW. ``make bonding`` rewrote ``doc/pads.rst`` and ``doc/bonding.png`` unchanged (87 wires,
none crossing, longest 2.494 mm). ``runs/signoff.csv`` holds run 37's rows, and the layout picture is of its
database. CI (``bash .ci/run``, empty HOME, new clone) passed at ``2df819d``, 14 of 14 in 24 min 28 s, beside run
37's flow, and at ``68e7f86``, 14 of 14 in 19 min 58 s, alone on the machine.

What failed or went unchecked
-----------------------------

- The routing check's ``tool:`` row stays open, so neither grade is signed off.
- The first build's ECO stage stopped at the closing gate on one clock pin at the typical corner; the stage was built
  again with the changed split, not the whole flow.
- ``final.odb``'s time was set by hand once, as described above.
- The strict deck judges the GDS; the flow itself has no view of the metal inside the SRAMs, so a later layout change
  is judged only when ``make antenna-strict`` runs on its GDS (it is part of ``make signoff``).
- A diode serves a pin when it lies within 60 um of it on the same net; which layer the router joins it on is not
  steered, and only the strict deck judges the result.
