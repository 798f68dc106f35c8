Run 19: release 2.0 from a new checkout, SIGNOFF OPEN on the routing tool row alone
===================================================================================

Run 19 is ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` in a new clone with an empty ``build/``.
It started at commit ``8f51a9b`` and stopped in the final detailed route of the ECO rounds:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1618.56, 2269.145) end=(1375.2, 2269.68), layer Metal3 on net net30295
   Error: eco_route.tcl, 49 DRT-1010

The ECO rounds had begun to extract the routed database in their own session (commit ``e184999``), and
``extract_parasitics`` reorders the wires that it measures before ``write_db`` saves them. The extraction now runs in
a session of its own (``flow/eco_extract.tcl``) that writes no database. The same clone was brought to ``9f4d835``
and ``make signoff`` was started again. Every stage up to the repair round kept its record, so only the ECO rounds,
the GDS, the views and the sign-off ran a second time. Setup at the slow corner was then repaired from -0.275 to
+0.065 ns by the functional slow round, which now reads the sign-off's RC scaling.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN lena_adm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  routing      5 of 6 items passed, 440 s
           fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1297.000 2485.000 um, ... [open: tool: ...]
   PASS  slack        36 of 36 items passed
   PASS  crossings    13 of 13 items passed
   PASS  drc          3 of 3 items passed, 3015 s
   PASS  lvs          24 of 24 items passed, 1135 s
   PASS  goals        4 of 4 items passed

The goals ``power_mw`` (106.30 against at most 117.4) and ``die_area_um2`` (6,728,836) are met. The routing
check's ``top_layer`` item was also run again with sign-off 1.6d on run 18's layout (``--only routing``), with the
same 71 ports. ``runs/signoff.csv`` was renewed from this run.

.. list-table:: Worst slack by mode and corner (ns), the sign-off's ``slack`` items
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Output setup
     - Hold
   * - func, slow
     - +0.088 (``u_read/position_q[43]`` to the ``u_cg_regs`` enable)
     - +0.100 (``spi_miso``)
     - +0.238
   * - func, typical
     - +2.101
     - +0.783 (``txe_data[3]``)
     - +0.184
   * - func, fast
     - +2.346
     - +0.894 (``txe_data[3]``)
     - +0.083 (``u_bank_e2`` ``A_DIN[10]``)
   * - shift, slow
     - +0.757
     - +1.831
     - +0.174
   * - shift, typical
     - +3.571
     - +4.067
     - +0.135
   * - shift, fast
     - +4.976
     - +5.142
     - +0.062 (``u_bank_a1`` capture register ``SCD``)

Setup at the slow corner is below release 1.0's +0.255 ns with the same Liberty revision. Its two worst paths are a
root gate's enable behind a ``sg13g2_nand3_1`` on 123 fF and ``spi_miso``, whose register drives its pad directly
where release 1.0 had a repair buffer. Runs 21 to 23 (``runs/021_setup_closure.rst``) take both up.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 18
   * - Cells in synthesis, placed
     - 37,196, 54,160
     - 37,196, 54,157
   * - Standard-cell area
     - 943,893 um2
     - 943,864 um2
   * - Wire length
     - 4.347 m
     - 4.347 m
   * - Clock slew at registers, typical
     - 127.5 ps
     - 127.5 ps
   * - Static IR drop
     - 0.53%
     - 0.53%
   * - Lines, branches, mutants, control mutants
     - 99.77%, 99.15%, 28 of 30, 20 of 20
     - the same
   * - DRC, LVS
     - 0 markers (863 rules), clean
     - 2 density rules, clean

Die rule (``make die-rule``): pad-limited side 2,575.0 um, core-limited side 2,586.0 um at 48% (783,155 um2 of cells
with scan flops and 866,400 um2 of banks), rule 2,586.0 um, die 2,594.0 um, 8.0 um to spare.

Clock tree (``make clock-report``, routed, the views' extraction): ``clk`` has 6,528 sinks, insertion 1.812 to 3.257
ns at the slow corner (limit 3.5) and at most 1.379 ns at the fast one. The tree holds 1,969 buffers and inverters
(901 ``sg13g2_buf_2``, 538 ``sg13g2_buf_8``, 338 ``sg13g2_buf_4``, 140 ``sg13g2_buf_16``, 51 ``sg13g2_buf_1``, 3
inverters), counted from the sign-off's power instance table by name.

.. code-block:: text

   branch     insertion min   max (ns, slow)   skew
   read            2.656     3.257             0.601
   regs            2.508     2.941             0.433
   rx_add          2.740     3.058             0.318
   rx_east         2.583     3.085             0.502
   rx_west         2.637     2.948             0.311
   tx_drop         2.599     2.906             0.307
   tx_east         2.586     2.781             0.194
   tx_west         2.731     2.903             0.172
   free            2.413     2.829             0.416
   bank lead       0.806 to 1.112 ns slow (window 0.60 to 1.25), 0.353 to 0.458 ns fast (window 0.20 to 0.55)

Power by group and unit
-----------------------

The sign-off's power with the bench's workload run, split by ``scripts/power_split.py`` from each run's
``power/instances.tsv``. Release 1.0 is given with its own bench (run 17) and with the locked bench and Liberty
0.1.4 (the sign-off's power group alone on run 10's layout, in a scratch configuration), release 1.2 from run 17 (its own bench, which is
the locked one, Liberty 0.1.3), release 2.0 from run 19 (locked bench, Liberty 0.1.4).

.. code-block:: text

   mW by group                   1.0 own bench   1.0 locked bench   1.2 (run 17)   2.0 (run 19)
   pads                                  58.73              66.02          66.02          66.04
   flops                                 24.44              25.59          26.20          20.66
   clock buffers                         28.84              30.67          30.92          13.40
   buffers and delay cells                2.81               3.21           3.47           3.20
   logic                                  1.57               1.84           1.79           1.75
   banks                                  0.94               1.08           1.08           1.09
   clock gates                            0.08               0.08           0.08           0.16
   total                                117.42             128.51         129.57         106.30

   mW by unit
   pads                                  58.73              66.02          66.02          66.04
   clock tree                            28.87              30.69          30.58          13.44
   top level (repair, spares, ties)       4.49               5.17           5.74           6.08
   u_read                                 4.32               4.61           4.70           4.61
   u_rx_east, u_rx_west, u_rx_add         9.34               9.57           9.56           8.50
   u_tx_east, u_tx_west, u_tx_drop        7.30               7.85           8.36           3.05
   banks with capture registers           2.16               2.40           2.40           2.39
   u_aps, u_regs, u_frame, resets, SPI    2.21               2.19           2.22           2.19

The clock buffers fell from 30.9 to 13.4 mW with the tree sized to its loads, and the transmit units from 8.4 to
3.1 mW with the FIFO entry and B2 clock gates. ``make reports`` gives 114.04 mW on its own activity window (the
idle-power check's simulation, 3,000 cycles), which is not the sign-off's workload run. Idle standard-cell power is
4.70 mW of 40.97 mW there, 11.48% (``make idle-power``: 11.51%, limit 15%).

Stage times
-----------

.. code-block:: text

   synthesis 0.4 min, floorplan and grid 0.2, global placement 1.4, spares and scan 0.4, detailed placement 0.8,
   clock trees 4.4, global route 8.1, detailed route 17.8, repair round 17.2        (first start, 57 min)
   ECO rounds 3.2, final detailed route 7.3, GDS with seal ring and fill 3.7, views 1.5   (second start)
   sign-off 50 min (DRC 50 min, LVS 19 min, side by side), own checks beside it

Own checks
----------

All passed on ``final.odb``: reset-x, read-latency (5 cycles, nine banks), die-rule, idle-power (11.51%),
signal-layers, fill-rules, scan-shift (24 of 24 chains), clock-report (insertion, bank lead at both corners, paths
between branches), spare-check (80 clusters, 240 free spare flops, lowest reach share 94.1%) and revision-ties (four
pairs, each 4.3 to 8.6 um apart). After the sign-off, ``make reports``, ``make bonding`` (87 wires, none crossing,
``doc/pads.rst`` and ``doc/bonding.png`` unchanged), ``make picture-routed`` and ``make metal-revision
METAL_MINOR=1`` ran on the same database. The last moved bit 0's load to its high tie, routed 2 nets with 0
violations, and ``make revision-ties`` read 0x1 in the minor field of the result. That database had no sign-off.

The picture is run 23's routed layout (``make picture-routed``), which differs from this run's only in the cells and
wires of the ECO rounds. This run's own picture was replaced by it.

.. image:: lena_adm_route.png
