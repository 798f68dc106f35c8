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

Spare cells
-----------

Release 1.1 changes the base layers, and it places clusters of spare cells across the core, so that a later fix can
be made in metal alone. The clusters are placed on the routed database after the fillers are removed
(``place_spares`` in ``flow/eco_spares.tcl``, settings in ``flow/settings/eco_spares.tcl``).

Size of a fix
~~~~~~~~~~~~~

The change of release 1.1 is the model for a functional fix. Its ECO netlist stage (run 12) added 151 registers and
890 gates, and rewired 394 existing cells, in the units below.

.. list-table:: Release 1.1 change by unit
   :header-rows: 1

   * - Unit
     - Registers
     - What they hold
   * - each transmit port
     - 39
     - the tags beside the four FIFO entries (20), the head's tag (5), the miss count, alignment and column state (7),
       the report's request, acknowledge and their synchronizers (7)
   * - read side
     - 20
     - the request number through the five read stages
   * - frame timing
     - 8
     - the request and strobe counts
   * - register file
     - 6
     - ``TX_EVENT`` and ``TX_IRQ_MASK``

Release 1.1 is larger than a metal-only fix can be: it adds tag storage and changes the transmit path. A typical
metal-only fix is a few gates and one to three registers, and a cluster is sized to hold one. A change of a few
registers and a few dozen gates in one unit would take three or four clusters of that unit. Each transmit port has
four or five, and the register file eleven.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Number
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 3
     - a new register, the design's own scan flop, so that it can also join a scan chain in metal
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - any logic function
   * - ``sg13g2_xor2_1``
     - 2
     - compares and toggles
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - set and clear terms
   * - ``sg13g2_mux2_1``
     - 1
     - a register's enable, since the kit's flops have none, or a read-back entry
   * - ``sg13g2_buf_2``
     - 1
     - drive for a long rewired net
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5, 1
     - ties for the 36 inputs held low and the 3 ``RESET_B`` pins held high, at most 8 inputs each

A cluster is 21 cells and 348 um2. Every input is tied, every output is left open, and every spare, tie and tie net is
``dont_touch``. A spare comes into use when its inputs are cut from the tie nets and rewired in metal. Its names begin
with ``spare_``, then the unit and the cluster's number (``spare_tx_east_2_5``, ``spare_tx_east_2_tie_17``).

Reach and spread
~~~~~~~~~~~~~~~~

A spare replaces a gate that would have been placed beside its loads, so the rewired net runs out to the cluster and
back. At 150 um the wire and one input are 39 fF, with the platform's Metal3 capacitance raised by 1.3 for coupling.
Into this load an ``sg13g2_nand2_1`` falls in 0.47 ns at the slow corner with a 0.33 ns input slew, against 0.16 ns
beside its load, and the gate that drives the spare carries the same extra wire. A spare 150 um from the logic it serves
therefore costs about 0.6 ns of setup. In the routed release 1.0 at the slow corner, 56 of the 15,668 timed data pins of
registers have less than 1 ns of setup slack and 344 less than 1.5 ns. The reach of a cluster is set at 150 um
(Manhattan), and a fix on one of those few paths needs a spare nearer than that.

After flat synthesis only registers and clock gates keep their unit's name, so a unit's spread is that of its named
cells. Clusters are added to a unit until 90% of its named cells lie within reach of one. Each new cluster starts where
the most cells are still out of reach, and every cluster's centre is the median of the cells nearest it. The cells of
a cluster take the free sites nearest its centre, flops first and ties last, at most 100 um from it and at least 5 um
from the core edge and from every bank's blockage. No existing cell is moved.

.. list-table:: Spare cells of release 1.1 (run 12)
   :header-rows: 1

   * - Unit
     - Named cells
     - Clusters
     - Spare registers
     - Spare gates
     - Cells with ties
   * - ``u_rx_east``
     - 563
     - 8
     - 24
     - 96
     - 168
   * - ``u_rx_west``
     - 563
     - 7
     - 21
     - 84
     - 147
   * - ``u_rx_add``
     - 562
     - 6
     - 18
     - 72
     - 126
   * - ``u_tx_east``
     - 739
     - 5
     - 15
     - 60
     - 105
   * - ``u_tx_west``
     - 739
     - 4
     - 12
     - 48
     - 84
   * - ``u_tx_drop``
     - 739
     - 5
     - 15
     - 60
     - 105
   * - ``u_frame``
     - 109
     - 2
     - 6
     - 24
     - 42
   * - ``u_read``
     - 1,019
     - 11
     - 33
     - 132
     - 231
   * - ``u_regs``
     - 2,116
     - 11
     - 33
     - 132
     - 231
   * - ``u_spi``
     - 72
     - 1
     - 3
     - 12
     - 21
   * - ``u_aps``
     - 218
     - 4
     - 12
     - 48
     - 84
   * - Total
     - 7,439
     - 64
     - 192
     - 768
     - 1,344

The receive ports need the most clusters for their size, because each spreads from its pads to its three banks. The
units are counted on the patched database, so the new flops of the transmit ports and the read side add a cluster to
three units against a trial on the release 1.0 database (61 clusters, 1,281 cells). The 1,344 cells take about 22,300
um2, about 1.3% of the rows left free by the standard cells.

The reset synchronizers, the port resets and the root clock gates of ``adm_core`` are not a unit of their own. Each
lies within 148 um of a cluster of a neighbouring unit. The banks' capture registers are not a unit either. They hold
no logic of their own, and their path from the bank has 1.16 to 1.79 ns of setup slack at the slow corner (Lena-ADM
design plan, section Core tree as built), of which a spare at reach would take about 0.6 ns. They lie up to 750 um from
the nearest cluster, so a change there needs the base layers.

Note that the spare flops are ``dont_touch`` as well, and the tree builder stops on a ``dont_touch`` flop (ODB-0370).
A flow that builds the clock tree again must clear the attribute on them first. A spare flop put into use needs a
clock leaf with fewer than eight sinks, the kit's fanout limit, or a spare buffer of its own.

Spares used by release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds register ``REVISION`` in metal alone (``flow/metal_rewire.tcl``, settings in
``flow/settings/metal.tcl``). Each of its four bits enters the SPI transmit register at the gate that loads the core's
answer, and a spare in front of that gate selects the bit's tie level while the held address is 0x70 to 0x7F. The
script finds the transmit register, the answer register and the address register by name, follows the load gate's
input back to the answer (directly or through an inverter, which sets the tie level's sense), and chooses the spares
for the four bits and the address decode together, nearest first, so that every spare lies within the 150 um reach of
each cell that it is wired to. A bit takes a ``sg13g2_mux2_1`` where one is within reach, and otherwise a
``sg13g2_nor2_1`` and a ``sg13g2_a21oi_1``. No register is needed, so no spare flop, clock leaf or scan chain changes.

.. list-table:: Spares of release 1.2 (rewire stage)
   :header-rows: 1

   * - Cluster
     - Spares used
     - For
   * - ``spare_spi_0``
     - ``mux2`` (3), ``a21oi`` (6), ``nor2`` (11, 12), ``nand2`` (9)
     - bit 0, bit 3, the address decode
   * - ``spare_aps_1``
     - ``mux2`` (3), ``a21oi`` (6), ``nor2`` (11)
     - bits 1 and 2

The SPI unit has one cluster, and its only mux2 and a21oi serve two bits, so the other two come from the APS unit's
cluster 1, whose spares lie 110 to 150 um from the SPI logic. The longest link is 149.9 um. Address bit 5 already drives eight inputs, the kit's fanout limit, so the decode takes it
from the inverter that the netlist has on it: nor2 (nand2 (bit 6, bit 4), not bit 5). Afterwards the SPI
unit's cluster holds 3 flops, 2 xor2, 2 inv, 1 nand2, 1 o21ai and 1 buf_2, and the APS unit's four clusters hold 12
flops and 45 gates, one mux2, one a21oi and one nor2 fewer than before. Every other unit keeps all its spares. A later
fix in the SPI logic beyond a gate or two needs the register file's clusters, the nearest of which lie 160 to 220 um
away.

The spares are chosen with the reach taken to the nearest cell of each net that they join, which for a bit's data net
is the gate that the spare goes before. Once that gate is cut away the net runs from its driver, and bit 1's mux then
lies 154.6 um from the inverter that drives it, 4.6 um over the reach (rewire report). Its path, a crossing from
``clk`` bounded at 7.518 ns, keeps +5.734 ns or more at the slow corner (``make reports`` on release 1.2), so the link
was kept. With the reach taken to the driver, or to every cell that stays on the net, no choice of spares holds the
four bits and the decode, since the decode would have to lie within reach of every bit and of the address register.

.. list-table:: Tie pins of ``REVISION``
   :header-rows: 1

   * - Bit
     - Tie pin
     - Level for 0
     - Level for 1
     - Tie nets of the cluster
   * - 0
     - ``spare_spi_0_3/A1`` (mux2)
     - high
     - low
     - ``spare_spi_0_high_0`` (5 inputs), ``spare_spi_0_low_4`` (2 inputs)
   * - 1
     - ``spare_aps_1_3/A1`` (mux2)
     - high
     - low
     - ``spare_aps_1_high_0`` (3 inputs), ``spare_aps_1_low_1`` (6 inputs)
   * - 2
     - ``spare_aps_1_6/A2`` (a21oi)
     - low
     - high
     - ``spare_aps_1_low_2`` (6 inputs), ``spare_aps_1_high_0`` (3 inputs)
   * - 3
     - ``spare_spi_0_6/A2`` (a21oi)
     - high
     - low
     - ``spare_spi_0_high_0`` (5 inputs), ``spare_spi_0_low_4`` (2 inputs)

The levels differ from bit to bit because the load gates read bits 0 to 2 through inverters and bit 3 as it is, and
bits 2 and 3 use the a21oi form, whose tie pin has the other sense. Release 1.2 reads 2 with bit 1's pin low and the
other three as listed for 0. A later metal-only release moves these pins between the listed nets, every one of which
stays within the fanout of 8. The rewire stage builds the register on release 1.1's database and stops on one that
already has it, so such a release needs a stage of its own that moves only the tie pins.
