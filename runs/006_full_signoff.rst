First full sign-off
===================

The netlist of commit 6ddb42c was taken through the flow of commit 4872d94, which splits the route stage in two
sessions: detailed routing, then a repair round on wire capacitance raised by 1.3 with the touched nets routed again.
The whole sign-off (``signoff run signoff/lena_adm.toml``, both modes, three corners, the kit's main and extra rules)
was run on that chip.

Routing
-------

Detailed routing went from 17,279 violations to 0. The repair round changed 805 nets, which routed again to 0
violations, and two antenna rounds left no antenna net: 54,503 standard cells and 956,858 um2 without fill and 505
diodes.

.. code-block:: text

   setup at the slow corner and hold at the fast one, extracted parasitics
   clock          WNS (ns)   TNS (ns)   hold WNS   hold TNS
   clk               2.013      0.000      -0.01     -0.013
   spi_sclk          0.596      0.000      0.343      0.000

Sign-off
--------

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed      (the pending row, nothing under it fails)
   OPEN  electrical   11 of 19 items passed
         slew/func/slow_1p08V_125C: 2 pins over; worst u_core/u_bank_a2/u_sram/A_ADDR[2] 0.6104 ns (at most 0.5952)
         fanout/func/slow_1p08V_125C: 1 pins over; worst _44219_/Y 15 (at most 8)
   OPEN  slack        34 of 36 items passed
         hold/func/slow_1p08V_125C: -0.020069 ns, ... to u_core/u_bank_w2/u_sram/A_DIN[0]; 1 of 8014 endpoints miss
         hold/shift/slow_1p08V_125C: -0.034093 ns, rxw_data[0] to u_core/u_read/u_xbar/column_q[180]/SCD; 2 of 15608
   FAIL  clocks       37 of 38 items passed      (the pending row, nothing under it fails)
   FAIL  routing      4 of 6 items passed
         shorts: 1 shorts: VDD to VSS on TopMetal1 at 1323.400 345.880 um
         top_layer: 71 nets above Metal5: clk on TopMetal2 at 1297.000 2485.000 um, ...
   FAIL  lvs          22 of 24 items passed
         macro/RM_IHPSG13_2P_256x32_c2_bm_bist: 62010 faults at the macro's edge: a wire touches its inner Metal1 ...
         shorts: 1 shorts: VDD [_33554_/VDD (813.36, 1415.61)] with VSS [_33554_/VSS (813.36, 1415.61)]
   PASS  lock design size bench structure placement coverage antenna grid macros crossings equiv corners gatesim
         exceptions constrained sdc mutants power rtl ir

Setup passed in both modes at every corner, +0.359 ns at the slow corner in ``func`` (``spi_miso``), where run 5 had
missed by 1.649 ns. The clock-pin slew and the parasitics of every net passed.

Causes and fixes
----------------

- The two hold misses at the slow corner (an SRAM data input, a chain head behind a receive data pin) and the two SRAM
  address slews are small. The flow's repair sees hold at the slow corner through a session with both corners loaded,
  where the gated clocks' latencies mix. An ECO stage now repairs the routed database one mode and one corner at a
  time on its own extraction, then routes the changes in detail. On a copy of this chip it left setup at +0.359 ns,
  hold at +0.048 ns and no slew miss in the sign-off's timing group.
- The fan-out of 15 is the inverter that clocks the SPI transmit registers on the falling edge. The tree stage sized
  it after the fan-out split, and did not mark its net as a clock, so the split passed it over. It now sizes and marks
  it first.
- The short is a core strap of VDD that ran out to the ring on TopMetal1 under the feed of a VSS pad. The LVS short
  is the same one, seen at a cell where the two rails meet. The grid stage now cuts such straps back 2 um short of the
  feed (four of them) and stops on any overlap of the rails on the top metals.
- The LVS faults at the banks are the Metal1 cell rails, which the grid generator drew along the full rows across every
  bank, although the rows themselves are cut there. The grid stage now cuts them 2 um short of each bank and stops if
  a supply wire or via below Metal4 lies on a bank.
- The 71 nets above Metal5 are the chip's ports: pins on TopMetal2 over the bond pads, which the package needs. No
  signal or clock wire lies above Metal5 (``make signal-layers``), so the item stays open as a limitation of the check.

DRC
---

The whole run took 115 minutes, most of it in the decks.

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 6881 s
         rule/M1.b: 23342     rule/M1.e: 1942          (all on the banks)
         rule/M2Fil.a1: 823   rule/M2Fil.b: 651        rule/M3Fil.a1: 368   rule/M3Fil.b: 230
         rule/M4Fil.a1: 62    rule/M4Fil.b: 56         rule/M5Fil.a1: 20    rule/M5Fil.b: 5
         rule/TV2.a: 25       rule/TV2.b: 71           (pad feeds, east and west)
   PASS  density and the other extra rules

Every Metal1 marker lies on a bank, where the cell rails crossed the banks' own Metal1. The fill markers are narrow
necks and close pieces that the free-space fill left where its cells were cut by wires; the fill now drops such pieces
whole, and on one quarter of the same layout its own width and space checks went from 208 and 144 on Metal2 (76 and
39 on Metal3) to none. The TopVia2 markers lie where a TopMetal2 core strap meets the ring under a pad feed, and the
grid generator's 5-cut array overlaps the feed's own array at another pitch; the last routing stage now removes the
generator's array there (six of them).

The own checks on the route-repair database of this run: idle power 9.55% of full load (65.1 mW at the typical corner,
extracted parasitics, clock tree included), 24 of 24 scan chains shift, ``clk`` insertion 2.712 ns at the slow corner
and 1.304 ns at the fast one, and no signal shape above Metal5.
