ECO for the clock-pin slew, third full sign-off
===============================================

Run 7's routed database was taken again through the ECO stage of commit f8ef960, whose first round, at the typical
corner, puts registers whose clock pin is over 135 ps behind a buffer of their own. The stages before it are run 7's,
whose scripts are unchanged in that commit. The whole sign-off was run on the result (``signoff run
signoff/lena_adm.toml --record``), and the hand-off views were written (``make views``).

ECO rounds
----------

.. code-block:: text

   func typ     4 clock pins of clknet_3_2_0_clk_gated_u_core_u_tx_west_u_cg_ref_ over 0.135 ns,
                behind eco_clock_buffer_031238 at (512.2, 1682.1)
   func slow    15 cells added, resized or moved, 29 nets to route again
   func fast    1 cell, 2 nets
   shift slow   1 cell, 2 nets
   shift fast   3 cells, 6 nets
   last route   6 grid via arrays removed under the pad feeds' own
                0 violations, 0 antenna nets after 1 repair round
   cells        54,800 standard cells, 962,064 um2 without fill and diodes

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL lena_adm (not signed off): 24 passed; failed: routing, lvs, slack, electrical, record; open: drc
   OPEN  drc         rule/M2Fil.a1: 6, rule/M2Fil.b: 7, rule/M3Fil.a1: 3, rule/M3Fil.b: 8 (the fill's tile lines)
   FAIL  routing     top_layer: 71 nets above Metal5, the ports over the bond pads   [tool: row]
   FAIL  lvs, slack, electrical, routing (shorts), record: nothing fails under the pending rows of run 6
   PASS  clocks (clock-pin slew 106.2 ps at most), every other group
   figures: setup_slack_ns=0.365652 hold_slack_ns=0.05356 clock_latency_ns=2.35 clock_skew_ns=0.897
            ir_drop_pct=0.496 power_mw=117.4 cell_area_um2=964,883 placed_cells=55,318 utilisation_pct=52.7

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.366
     - +0.121
   * - func
     - typical
     - +2.176
     - +0.201
   * - func
     - fast
     - +2.396
     - +0.054
   * - shift
     - slow
     - +1.002
     - +0.121
   * - shift
     - typical
     - +3.744
     - +0.185
   * - shift
     - fast
     - +5.196
     - +0.054

The clock-pin slew passed, and so did every item that run 7 had passed. The run took 104 minutes and wrote
``runs/signoff.csv``, the sign-off's record of its main figures. The run read the pending rows that were
committed after run 6, so the groups whose rows had nothing left under them (slack, electrical, the routing short, LVS)
report that as a failure; those rows are removed now.

The project's own checks on this database:

.. code-block:: text

   PASS reset-x             0 unknown control outputs after reset
   PASS read-latency        5 to 5 cycles, all nine banks
   PASS die-rule            die 2594.000 um, 0.160 um over the rule's side
   PASS idle-power          9.52% of full load (typical, extracted)
   PASS signal-layers       0 signal shapes above Metal5
   scan shift               all 24 chains shifted
   PASS clk                 insertion at most 2.717 ns slow, 1.313 ns fast

.. image:: lena_adm_route.png
   :width: 400
