Second full sign-off
====================

The netlist of commit 6ddb42c was taken from the power grid to GDS with the flow of commit 69601cf, which carries the
fixes from the first full sign-off (run 6): the grid's straps cut back from the pad feeds and its cell rails from the
banks, the SPI clock inverter sized and split with the tree, the ECO rounds on the routed database, the fill that drops
narrow pieces, and the removal of the grid's TopVia2 arrays under the feeds. The whole sign-off was run on it
(``signoff run signoff/lena_adm.toml --record``).

Flow
----

.. code-block:: text

   power grid       4 straps of the other rail cut back from the feeds, 264 cell rails cut back from the banks
   repair round     clk -1.464 ns before, +1.523 ns after (estimates, capacitance x 1.3); 797 nets routed again
   route            0 violations, 0 antenna nets after 2 rounds, 513 diodes
   extracted        clk +2.315 / hold +0.291, spi_sclk +0.574 / +0.306 (two-corner session)
   ECO rounds       cells added, resized or moved: func slow 15, func fast 1, shift slow 1, shift fast 2
   last route       6 grid via arrays removed under the pad feeds' own, 0 violations, 0 antenna nets
   cells            54,798 standard cells, 962,024 um2 without fill and diodes

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL lena_adm (not signed off): 23 passed; failed: routing, lvs, slack, clocks, electrical, record;
   open: drc
   FAIL  clocks      slew/func/typ_1p20V_25C: 252.49 ps (at most 150), u_core/u_tx_west/line_data_q[3]/CLK; 4 of 7597 pins over
   FAIL  routing     top_layer: 71 nets above Metal5: clk on TopMetal2 at 1297.000 2485.000 um, ...   [tool: row]
   OPEN  drc         rule/M2Fil.a1: 6, rule/M2Fil.b: 7, rule/M3Fil.a1: 3, rule/M3Fil.b: 8, all on the 250 um tile lines
   FAIL  lvs, slack, electrical, routing (shorts), record: nothing fails under the pending rows of run 6
   PASS  lock design size bench placement structure antenna grid macros crossings coverage equiv parasitics corners
         gatesim mutants constrained exceptions sdc power rtl ir goals
   the main rules and the extra rules other than the fill's found nothing; the run took 109 minutes

Setup and hold passed in both modes at every corner (+0.365 ns and +0.054 ns), and so did slew, capacitance and
fan-out. The pending rows of run 6 for slack, electrical and the supply short had nothing left under them.

The clock-pin slew missed on four ``tx_west`` transmit registers (252 ps against 150 ps at the typical corner). They sit
at the west pads, about 700 um from the ``sg13g2_buf_16`` that drives their net, and antenna repair hung six diodes on that
net (270 fF, against 187 fF in run 6). A first ECO round at the typical corner now puts registers whose clock pin is
over 135 ps behind a buffer of their own at their centroid; on this database it finds exactly those four. That round is
run 8.

The project's own checks on this database:

.. code-block:: text

   PASS reset-x             0 unknown control outputs after reset
   PASS read-latency        5 to 5 cycles, all nine banks
   PASS die-rule            die 2594.000 um, 0.160 um over the rule's side
   PASS idle-power          idle 6.208 mW over full load 65.175 mW = 9.53% (typical, extracted)
   PASS signal-layers       0 signal shapes above Metal5 in 425,754 segments and 451,851 vias
   scan shift               all 24 chains shifted
   PASS clk                 insertion at most 2.717 ns slow, 1.313 ns fast (skew 1.040 / 0.559 ns, banks early)

The stage stamps of this run were written when make started, before the fill and ECO scripts reached the contents of
commit 69601cf that the stages then ran. They were rewritten by hand to the hashes of the scripts that ran.
