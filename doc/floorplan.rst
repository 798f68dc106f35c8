Floorplan
=========

The chip is one flat block inside an 87-pad ring. The floorplan stage of the flow derives the die, the core and every
bank position from the synthesized netlist on each run, and prints the derivation to
``build/flow/reports/floorplan.txt``. The figures below are those of the current RTL. They move with the cell count
until RTL freeze, when the die side is fixed.

Die and core
------------

The core is square and sized for 48% starting utilization. Its area is the standard-cell area after scan replacement,
tie cells included, plus the nine banks, divided by 0.48. Its width is rounded up to the 0.48 um site and its height to
the 3.78 um row. The die is the larger of two sides:

- the pad-limited side, which is the longest pad row plus a ring depth at each end,
- the core-limited side, which is the core plus a 40 um margin for the core power ring and a ring depth on each side.

A ring depth is the 70 um seal ring offset, the 70 um bond pad, its 5 um neck and the 180 um pad cell or corner,
325 um in all. The core is centred in the die, with its origin on the site and row grid.

.. list-table:: Die and core
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells with scan flops (7,597 flops)
     - 42,845 cells, 800,404 um2
   * - Banks, 9 of 702.83 x 136.97 um
     - 866,400 um2
   * - Core side at 48%
     - 1,863.47 um
   * - Core on the site and row grid
     - 1,863.84 x 1,863.54 um, lower-left corner at (364.80, 362.88)
   * - Longest pad row (24 pads, 5 filler gaps)
     - 1,925 um
   * - Pad-limited side
     - 2 x 325 + 1,925 = 2,575 um
   * - Core-limited side
     - 1,863.84 + 2 x (40 + 325) = 2,593.8 um
   * - Die
     - 2,594 x 2,594 um, core-limited
   * - Core to pad cells
     - 39.8 um

With the 760,000 um2 of standard cells that the plan assumed, the core would be 1,840 um and the die pad-limited at
2,575 um. The present RTL synthesizes to 40,543 logic cells against the planned 31,000, which makes the die core-limited.

Pad ring
--------

Pads are placed at their 80 um pitch, grouped around the middle of each edge, and the remaining row is filled with
I/O fillers. Each receive or transmit port forms a group of ten pads with its clock pad fifth in the group. The core
supply pair sits at the middle of each edge with the I/O supply pair on either side of it. Every supply pad is kept 1 um
from its neighbours, and the gap holds an ``sg13g2_Filler200``. The kit's ``sg13g2_IOPadIOVdd`` abutting
``sg13g2_IOPadIOVss`` breaks the contact spacing rule Cnt.b, and the gap clears it.

.. list-table:: Pad order, west to east on north and south, south to north on east and west
   :header-rows: 1

   * - Edge
     - Pads
   * - North
     - ``spi_cs_n spi_mosi spi_sclk spi_miso`` IOVDD VDD ``ref_clk clk fsync`` VSS IOVSS ``irq_n rst_n scan_en test_mode``
   * - East
     - ``rxe_data[0:3] rxe_clk rxe_data[4:7] rxe_fp`` IOVDD VDD VSS IOVSS ``txe_data[0:3] txe_clk txe_data[4:7] txe_fp``
   * - South
     - ``rxa_data[0:3] rxa_clk rxa_data[4:7] rxa_fp`` IOVDD VDD VSS IOVSS ``txd_data[0:3] txd_clk txd_data[4:7] txd_fp``
   * - West
     - ``rxw_data[0:3] rxw_clk rxw_data[4:7] rxw_fp`` IOVDD VDD VSS IOVSS ``txw_data[0:3] txw_clk txw_data[4:7] txw_fp``

The ``clk`` pad is the middle pad of the north edge, so the core clock trunk runs straight to the centre.

Each pad has its own bond pad, a 70 x 70 um passivation opening on TopMetal2 alone. Its metal continues for 5 um beyond
the opening and overlaps the pad cell's TopMetal2 pin by 3 um. The platform's 70 um bond pad was not used, because it
carries TopVia2 under the opening (Pad.kR), ends where the pad cell begins, which leaves the metal less than 7 um of exit
(Pad.fR), and puts the opening within 11.2 um of the pad cell's active area (Pad.d1R).

The trial ring of pads, corners, fillers and bond pads is streamed with KLayout and run through the kit's DRC deck with
its recommended rules (``make ring-drc``). It gives no violation in the ring. The kit's ``sg13g2_Clamp_N15N15D`` and
``sg13g2_Clamp_P15N15D`` cells, inside every pad, carry 12 metal1_pin_Offgrid markers of their own.

Banks
-----

The pins of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` all lie on the bottom edge of its LEF, on Metal2. Each bank is turned
so that this edge faces the centre. A plan position is given for a 1,840 um core and scales over the span in which the
bank can move, ``x = x_plan (W - w) / (1840 - w)`` with ``W`` the core width and ``w`` the bank's width in that
direction. Banks at the core edge therefore stay there, and the plan's symmetry is kept. Positions are rounded down to
the 5 nm manufacturing grid.

.. list-table:: Bank positions (lower-left corners, die coordinates)
   :header-rows: 1

   * - Bank
     - Orientation
     - Pin edge
     - Position (um)
   * - ``u_bank_w0``, ``u_bank_w1``
     - R90
     - east
     - (364.80, 546.61), (364.80, 1339.69)
   * - ``u_bank_e0``, ``u_bank_e1``
     - R270
     - west
     - (2091.64, 546.61), (2091.64, 1339.69)
   * - ``u_bank_w2``, ``u_bank_e2``
     - R0
     - south
     - (548.57, 2089.41), (1341.86, 2089.41)
   * - ``u_bank_a0``, ``u_bank_a1``
     - MX
     - north
     - (548.57, 362.88), (1341.86, 362.88)
   * - ``u_bank_a2``
     - MX
     - north
     - (945.73, 788.69)

Each bank has a hard placement blockage 10 um wide on its pin edge and 20 um wide on the other edges. Its 32 capture
registers are fixed at the floorplan in the first row beyond the pin-edge blockage, each beside its own ``B_DOUT`` pin,
at most 21 um from it. The rest of the logic is placed freely by timing-driven global placement.

Power grid
----------

The core ring is 10 um wide on TopMetal1 and TopMetal2, with VDD outside and VSS inside, 4.5 um from the core and 5 um
apart, as wide TopMetal2 lines must be (TM2.bR). Standard cells take Metal1 rails, joined to TopMetal1 straps of
2.2 um every 75.6 um, which TopMetal2 straps cross at the same pitch. North and south banks are crossed by 4 um Metal5
stripes every 20 um, and east and west banks by 4 um TopMetal1 straps every 24 um. Over the east and west banks, Metal5
carries only the landing pads of the stacked vias, which lie over the Metal4 supply pins, so the Metal5 tracks between
those pins (about half of them) stay free for east-west signals. The ring is fed from the four
``sg13g2_IOPadVdd`` and the four ``sg13g2_IOPadVss`` pads only, by two 24 um feeds a pad into the pad ring's buses. Each
feed crosses the other rail's ring on the other top metal. A core strap of the other rail that would run out to the ring
under a feed is cut back 2 um short of it, which happens at four feeds. The Metal1 rails stop 2 um short of every bank,
because the grid generator draws them along the full rows, across the banks' own Metal1.

The static drop on the placed chip at the typical corner and the tools' default activity (21.3 mW) is 1.32 mV on VDD
and 1.11 mV on VSS. Scaled to the planned 100 mW it is 6.2 mV and 5.2 mV, against 36 mV. These figures rest on the
default activity and on placement parasitics, and are estimates.

Routing
-------

Signals route on Metal2 to Metal5, with Metal1 for cell pins. Tracks on Metal1 to Metal5 follow the cells' grid,
0.48 um in x and 0.42 um in y.

Each SRAM input has a ``sg13g2_antennanp`` of its own in the rows just beyond the pin edge's blockage and the capture
registers, and each gate that an SRAM output drives one beside it, within 60 um on the same net: 3,052 diodes in run
37, 16,600 um2 of cells around the pin edges. The router's antenna check reads the SRAMs' abstract and cannot see the
metal and the gates inside them, and the kit's rule counts a diode only from the layer that joins it, so these diodes
are placed whatever the route; the router's own repair adds diodes elsewhere (219 in run 37).

Spare cells
-----------

The base flow places clusters of spare cells beside every unit, so that a later fix can be made in metal alone. The
``spares`` stage (``flow/spares.tcl``, settings in ``flow/settings/spares.tcl``) runs between global placement and
scan stitching. It reads ``place_global.odb`` and writes ``spares.odb``, which the scan stage reads in its place.
Releases 1.1 and 1.2 carried spares from a post-tape-out ECO on the routed database (``flow/eco_spares.tcl``), and
their use sets the sizes below. Their clusters and release 1.2's tie pins of ``REVISION`` are described in this
document at commit ``b5f2f5f``.

Cluster content
~~~~~~~~~~~~~~~

Release 1.2 added register ``REVISION`` with 8 spares. It took a mux2, an a21oi, two nor2 and a nand2 from the SPI
unit's only cluster, which left that cluster without a mux2, an a21oi or a nor2, and a mux2, an a21oi and a nor2 from
the APS unit's cluster 1, 110 to 150 um away. Those three kinds ran out first, so a cluster now holds two mux2, two
a21oi and three nor2, and the whole release 1.2 change fits in one cluster with seven gates left.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Number
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 3
     - a new register, the design's own scan flop, already clocked and on a scan chain
   * - ``sg13g2_mux2_1``
     - 2
     - a register's enable, since the kit's flops have none, or a read-back entry
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2, 1
     - set and clear terms
   * - ``sg13g2_nor2_1``, ``sg13g2_nand2_1``, ``sg13g2_inv_1``
     - 3, 2, 2
     - any logic function and address decodes
   * - ``sg13g2_xor2_1``
     - 2
     - compares and toggles
   * - ``sg13g2_buf_2``
     - 1
     - drive for a long rewired net
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5, 1
     - ties for the 35 inputs held low and the 3 ``RESET_B`` pins held high, at most 8 inputs each

A cluster is 24 cells and 383 um2. Every spare input other than a flop's clock, scan enable and scan input is tied.
Every spare gate, tie and tie net is ``dont_touch``, and every gate output is left open. The flops are not
``dont_touch``, because the clock tree builder stops on a ``dont_touch`` flop (ODB-0370) and the scan stage must
connect them. The names are those that the metal stages search for: ``spare_<unit>_<cluster>_<index>`` for a spare,
``spare_<unit>_<cluster>_tie_<index>`` for a tie, and ``spare_<unit>_<cluster>_low_<n>`` and ``_high_<n>`` for the tie
nets (``spare_spi_1_3``, ``spare_spi_1_tie_18``, ``spare_spi_1_low_0``).

Clusters per unit
~~~~~~~~~~~~~~~~~

After flat synthesis only registers and clock gates keep their unit's name, so a unit's spread is that of its named
cells. Clusters are added to a unit until 93% of its named cells lie within 140 um of a cluster's centre. Each new
cluster starts where the most cells are still out of reach, and every centre is the median of the cells nearest it.
The layout must show 90% within the 150 um reach of a spare of each kind (section Reach). The margins are left for the
cluster's own width of about 34 um and for legalization, which moved the spares 5.1 um on average and 18.9 um at most
in the test run. With 90% at 140 um, legalization took up to 1.4 points of the share, and one kind of the transmit
east unit ended at 90.7% on release 2.0's netlist.

The SPI unit would need one cluster for its spread. It holds the register map's answer, where release 1.2's change
went, and that change needed more gates than a release 1.1 cluster held, so the unit takes at least three clusters
(``spare_min_clusters``). Once the spread is covered, each further centre starts at the cell farthest from the
others, and the medians then share the unit's cells among the three. The SPI unit so holds 6 mux2, 6 a21oi and 9 nor2,
three times release 1.2's change. Every other unit is sized by its spread alone.

The figures of this section come from a test run of the stages from ``spares`` to ``global_route`` (``make
global_route``) on a copy of run 16's ``place_global.odb``, which holds release 1.0's netlist, unless they name
release 2.0's. The counts below are from its ``spares`` stage report. They move with the netlist, and release 2.0's
netlist also took 78 clusters.

.. list-table:: Spare cells by unit (test run on release 1.0's netlist)
   :header-rows: 1

   * - Unit
     - Named cells
     - Clusters
     - Spare registers
     - Spare gates
     - Cells with ties
   * - ``u_rx_east``
     - 563
     - 10
     - 30
     - 150
     - 240
   * - ``u_rx_west``
     - 563
     - 9
     - 27
     - 135
     - 216
   * - ``u_rx_add``
     - 562
     - 8
     - 24
     - 120
     - 192
   * - ``u_tx_east``
     - 700
     - 5
     - 15
     - 75
     - 120
   * - ``u_tx_west``
     - 700
     - 5
     - 15
     - 75
     - 120
   * - ``u_tx_drop``
     - 700
     - 5
     - 15
     - 75
     - 120
   * - ``u_frame``
     - 101
     - 2
     - 6
     - 30
     - 48
   * - ``u_read``
     - 999
     - 12
     - 36
     - 180
     - 288
   * - ``u_regs``
     - 2,110
     - 14
     - 42
     - 210
     - 336
   * - ``u_spi``
     - 72
     - 3
     - 9
     - 45
     - 72
   * - ``u_aps``
     - 218
     - 5
     - 15
     - 75
     - 120
   * - Total
     - 7,288
     - 78
     - 234
     - 1,170
     - 1,872

The 1,872 cells take 29,860 um2. In the test run the placed standard-cell area rose from 877,197 to 907,095 um2
and the utilization from 50.2% to 51.1% (``place`` stage reports of run 16 and of the test run). The test run's global
route had no overflow, with 18.53% of the routing resource used against 18.33% in run 16 (``global_route`` stage
reports).

The reset synchronizers, the port resets and the root clock gates of ``adm_core`` are not a unit of their own, and
neither are the banks' capture registers. The capture registers hold no logic of their own, and their path from the
bank has 1.16 to 1.79 ns of setup slack at the slow corner (Lena-ADM design plan, section Core tree as built), of
which a spare at reach would take about 0.6 ns, so a change there needs the base layers.

Placement
~~~~~~~~~

A cluster's centre is moved clear of the core edge and of every bank's blockage by 5 um and half the cluster. Its cells
are set side by side in three rows about the centre, flops first and ties last, and are legalized with every other
cell by the detailed placement of the ``place`` stage. No existing cell is moved by the stage itself.

Each cluster's flops take, before the clock tree is built, the clock net that clocks the most of the unit's registers
nearest that cluster. The clock tree stage then moves them to its taps with the unit's registers and clusters them into
leaves. In the test run 195 of the 234 flops took the net of a clock gate (a root gate, or a transmit port's gate on
``ref_clk``), 36 the net of a clock pad (the free branch, ``ref_clk``, ``spi_sclk`` and the receive line clocks), and
the 3 of the SPI unit's cluster 1 the inverted ``spi_sclk`` of the SPI transmit registers. After the tree every spare
flop was on a leaf driven by an ``sg13g2_buf_16`` (``make spare-check`` on the test run's ``cts.odb``).

Scan chains
~~~~~~~~~~~

The spare flops join the scan chains. The stage connects each cluster's flops to the scan enable leaf of the nearest
register of the unit that has room for them within 8 loads, or where none has room to the nearest register's leaf,
which the repair of the ``place`` stage then splits. It leaves their scan inputs open.
The scan stage then stitches the spare flops by location with the registers of their clock domain. A spare flop that a
fix puts into use is then already on a chain with its scan enable, where stitching it in metal would cut a chain and
bring a scan enable leaf to it. A flop left off the chains would also break the floorplan check's rule that every scan
flop lies on a chain. In the test run the chains held 7,831 flops against 7,597, and the estimated scan wire rose from
195,946 to 198,343 um with 74 link buffers as before (``scan`` stage reports of run 16 and of the test run). ``make
scan-shift`` shifted all 24 chains on the test run's ``place.odb``.

Note that a free spare flop's output drives the next scan input of its chain, through hold delays once the tree is
repaired. ``make spare-check`` counts a spare as in use only when an output reaches another input. The open-output test
of ``flow/metal_rewire.tcl`` finds free spare gates, but no spare flops.

Reach
~~~~~

A spare replaces a gate that would have been placed beside its loads, so the rewired net runs out to the cluster and
back. At 150 um the wire and one input are 39 fF, with the platform's Metal3 capacitance raised by 1.3 for coupling.
Into this load an ``sg13g2_nand2_1`` falls in 0.47 ns at the slow corner with a 0.33 ns input slew, against 0.16 ns
beside its load, and the gate that drives the spare carries the same extra wire. A spare 150 um from the logic it serves
therefore costs about 0.6 ns of setup. In the routed release 1.0 at the slow corner, 56 of the 15,668 timed data pins of
registers have less than 1 ns of setup slack and 344 less than 1.5 ns. The reach is set at 150 um (Manhattan), and a
fix on one of those few paths needs a spare nearer than that.

``make spare-check`` (``scripts/check_spares.tcl``, on ``build/flow/place.odb`` unless ``SPARE_DB`` names another)
measures the reach on the layout. For every unit and every kind of spare it takes each named cell's centre to the
nearest spare of that kind of the same unit, and reports the farthest cell and the share within 150 um. It fails when
a share is below 90%, and also when a cluster's content differs, a free spare's input is not on its tie level, a tie
drives more than 8 inputs, a spare gate, tie or tie net lacks ``dont_touch``, a spare flop has it, or, once the tree
is built, a spare flop is not on a leaf. ``make spare-check-selftest`` must see it reject a copy with the SPI unit's
spares moved to the corner of the core (``tests/cases/spare_cluster_moved.tcl``) and one with a mux2 input cut from
its tie (``tests/cases/spare_input_open.tcl``).

.. list-table:: Reach on the test run's ``cts.odb`` (``make spare-check``)
   :header-rows: 1

   * - Unit
     - Lowest share within 150 um, any kind
     - Farthest named cell from a spare of each kind (um)
   * - ``u_rx_east``
     - 93.8% (o21ai)
     - 258.2
   * - ``u_rx_west``
     - 94.5% (a21oi)
     - 266.1
   * - ``u_rx_add``
     - 96.1% (o21ai)
     - 282.1
   * - ``u_tx_east``
     - 95.0% (buf_2)
     - 602.8
   * - ``u_tx_west``
     - 97.3% (nand2)
     - 1,438.9
   * - ``u_tx_drop``
     - 93.6% (nand2)
     - 809.1
   * - ``u_frame``
     - 95.0% (o21ai)
     - 169.0
   * - ``u_read``
     - 94.3% (buf_2)
     - 842.4
   * - ``u_regs``
     - 97.1% (a21oi)
     - 714.8
   * - ``u_spi``
     - 98.6% (a21oi)
     - 423.5
   * - ``u_aps``
     - 96.8% (o21ai)
     - 196.0

The farthest cells are among those that the 90% rule leaves out of reach. On the legalized ``place.odb`` of the same
run the lowest share was 93.4%, and 93.6% on both ``cts.odb`` and ``global_route.odb``. Before the tree the SPI unit
had every cell within 77 um of each kind. On ``cts.odb`` one SPI register lies up to 424 um away, the ``spi_miso``
register that the clock tree stage moves between its two pads. On release 2.0's netlist, in the run of the table of
``REVISION`` tie cells below taken on to ``make cts``, the lowest share was 93.8% on ``place.odb`` and 93.6% on
``cts.odb``, and all 234 spare flops were on leaves.

Release 1.2 measured its reach to the nearest cell of each net that a spare joined, and one link then ended 154.6 um
from its driver once the gate it replaced was cut away. The check above measures from cells to spares, so a fix must
still take the reach to the driver of every net that it rewires.

``REVISION`` tie cells
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 answers the minor release number, bits 3 to 0 of register ``REVISION``, from a pair of tie cells a bit,
kept through synthesis (``adm_revision_tie``): ``u_core/u_spi/u_metal_revision/g_bit[N].u_high`` (``sg13g2_tiehi``)
and ``.u_low`` (``sg13g2_tielo``). One of the two drives the bit's gate and the other drives nothing, so a release that
changes only metal and vias flips a bit by moving that gate's pin to the other cell (Lena-ADM interface specification,
section Release identification). The floorplan stage holds the eight cells out of ``repair_tie_fanout``, which would
replace them by ties named after their loads, and frees them again for the power grid's global_connect. The place
stage puts each unloaded cell beside its partner, which global placement cannot, since it has no load to pull it.
``make revision-ties`` lists both cells of every bit from a database (``TIES_DB``, the placed one by default) and stops
unless each bit has its pair with exactly one cell driving. ``make metal-revision METAL_MINOR=N`` makes the change on a
routed database.

.. list-table:: ``REVISION`` tie pairs in the routed databases of runs 18, 19 and 23 (``make revision-ties``)
   :header-rows: 1

   * - Bit
     - Driving tie (value 0)
     - Pin driven
     - Unloaded tie (value 1)
     - Apart
   * - 3
     - ``u_core/u_spi/u_metal_revision/g_bit[3].u_low``
     - ``_35909_/A_N``
     - ``u_core/u_spi/u_metal_revision/g_bit[3].u_high``
     - 4.32 um
   * - 2
     - ``u_core/u_spi/u_metal_revision/g_bit[2].u_low``
     - ``_35897_/B``
     - ``u_core/u_spi/u_metal_revision/g_bit[2].u_high``
     - 6.66 um
   * - 1
     - ``u_core/u_spi/u_metal_revision/g_bit[1].u_low``
     - ``_36016_/B``
     - ``u_core/u_spi/u_metal_revision/g_bit[1].u_high``
     - 8.64 um
   * - 0
     - ``u_core/u_spi/u_metal_revision/g_bit[0].u_low``
     - ``_36020_/A1``
     - ``u_core/u_spi/u_metal_revision/g_bit[0].u_high``
     - 8.10 um

Every bit reads 0, as ``REVISION`` 0x0020 has it. The driven gates carry synthesis names, so a metal release takes
them from its own base database.
