Release 1.2: REVISION in metal alone on release 1.1, new bench cases on releases 1.1 and 1.2
============================================================================================

Release 1.2 adds the register ``REVISION`` (0x70 to 0x7F, metal revision 2) so that a host driver can tell the
three releases apart, and it is the first use of release 1.1's spare cells: the routed release 1.1 database with
eight spares rewired, and no cell added, removed, moved or resized. The release also brings the bench cases that
release 1.1's review left to its own simulation (E1, E2, E11, the SPI half of E3) and tests for release 1.1's three
surviving mutants.

Bench cases on release 1.1
--------------------------

Release 1.2's bench (``eco/1v2/bench.patch``) was written from the specification apart from the RTL change. Its
model takes several ``fsync`` steps a run, steps together with long clock stops, and ports released just before
either. The first version failed ``test=commit_switch`` on release 1.1's RTL and on release 1.2's alike, at 2 of its
26 restart phases:

.. code-block:: text

   MISMATCH port 0 frame 8 position 809 sts 0: expected ff, seen ab (ref edge 87745)   (step of 6 edges)
   the same at frame 20 position 808 (step of 18 edges), then AIS-P expected for 108 positions of the next frame

In both, the old timing's request falls due exactly at the restart edge ``S``. The chip still makes that read and
sends the column, where the model, taking "the read side follows the new timing from edge ``S``" literally, expected
a jump and AIS-P. Sending the data is the better behaviour, so the specification now states it (section Transmit
port) and the model follows it (one comparison). A second model fault was found while the mutant tests were written:
the transmit release window was one ``ref_clk`` edge late (three to five edges after the reset bit clears, where the
specification gives two to four). Both are fixed in the patch, and every case file was regenerated.

With the final bench (commit ``e3c9ed1``), ``signoff run signoff/lena_adm_1v1.toml -D
description=eco/1v2/design_1v1.json --only bench,gatesim`` on release 1.1 (``EXPECT_REVISION`` 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - bench, 12 runs
     - pass, 20 of 20 items (identified as 1.1)
     - pass, 20 of 20 items (identified as 1.2)
   * - gatesim, synthesized and routed netlists, four starts each
     - pass, 24 of 24 items
     - pass, 24 of 24 items
   * - coverage, lines and branches
     - not run
     - 99.77%, 99.14%
   * - mutants, all and control
     - not run
     - 28 of 30, 20 of 20 (release 1.1's three survivors caught)

No new case fails on release 1.1, so release 1.2 carries no fix for them. How each new check was seen to fail: the
``REVISION`` reads and the identification fail with the expectation of the other release and on a decode widened to
0x68; E3's five reads fail with the older rules' expectations; E1 and E2 fail on the ``head_tag_q[4]`` mutant (11 of
26 phases a frame late); E11 fails on a port that sends its stale column bytes.

Rewire and route
----------------

``flow/metal_rewire.tcl`` finds the transmit register, the answer register and the address register by name, follows
each of the four load gates back to the answer bit (directly or through an inverter), and chooses the spares for the
four bits and the decode together, nearest first:

.. code-block:: text

   bit 0 = 0: spare_spi_0_3 (mux2) before _44226_/A, tie high
   bit 1 = 1: spare_aps_1_3 (mux2) before _44336_/A1, tie low
   bit 2 = 0: spare_aps_1_6 (a21oi) and spare_aps_1_11 (nor2) before _44242_/A1, tie low
   bit 3 = 0: spare_spi_0_6 (a21oi) and spare_spi_0_11 (nor2) before _44247_/A0, tie high
   decode: spare_spi_0_12 (nor2), spare_spi_0_9 (nand2), the netlist's inverter on one bit
   farthest link 154.6 um (reach 150.0 um), after the rewiring
   spare_aps_1_3    _09333_    nearest cell  154.6 um, driver  154.6 um, over the reach

The first layout took address bit 5 from its register, which already drove eight inputs, and the sign-off's
electrical check failed it at a fanout of 9. The decode now takes that bit from the inverter that the netlist has on
it, and the stage stops on any net that would exceed the fanout. The review then found that the reach was taken to
the gate that the spare goes before, which is cut away; after the rewiring bit 1's mux lies 154.6 um from its driver.
A choice with the reach taken to the driver holds no plan for the four bits, so the link was kept on its timing, and
the report now lists every link after the rewiring.

``flow/metal_route.tcl`` routes the 23 rewired nets in detail with the fill in place and no diode: 0 violations, 0
antenna nets, 0 open nets, in about two minutes of detailed routing. The stage stops if any cell differs.

Timing before and after
-----------------------

``make reports`` on release 1.1's and release 1.2's databases and views in the working checkout (the variables that
``make eco-reports`` and ``make metal-reports`` now set; the flow's Liberty, revision 0.1.4, one corner a session),
worst slack in ns. Both databases are equal to the byte to run 16's.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Core setup 1.1 / 1.2
     - Hold 1.1 / 1.2
     - ``spi_sclk`` to ``clk`` bound 1.1 / 1.2
     - ``clk`` to ``spi_sclk`` bound 1.1 / 1.2
   * - func, slow
     - +0.030 / +0.030
     - +0.107 / +0.107
     - +0.242 / +0.158
     - +5.802 / +5.734
   * - func, typical
     - +1.131 / +1.131
     - +0.186 / +0.186
     - +3.230 / +3.183
     - +6.489 / +6.454
   * - func, fast
     - +1.075 / +1.075
     - +0.042 / +0.042
     - +4.911 / +4.887
     - +6.891 / +6.865
   * - shift, slow
     - +3.385 / +3.385
     - +0.075 / +0.075
     - +0.242 / +0.158
     - +5.802 / +5.734
   * - shift, typical
     - +5.806 / +5.805
     - +0.138 / +0.138
     - +3.230 / +3.183
     - +6.489 / +6.454
   * - shift, fast
     - +6.986 / +6.986
     - +0.042 / +0.042
     - +4.911 / +4.887
     - +6.891 / +6.865

The new gates lie on the two SPI crossings and on the SPI's half-cycle path to the transmit register. The command's
crossing into the core loses 0.084 ns at the slow corner through the added loads on address bits 4 and 5, and
remains the worst bounded crossing of the chip with +0.158 ns. Nothing was mended, since every figure stays positive
with both Liberty revisions. The route stage's own table (both corners loaded) reads +1.486 ns for ``clk`` and
+1.158 ns for ``spi_sclk``, far above the figures above, and leaves bounded crossings out; it is not a figure to judge
by.

Sign-off
--------

In a new clone of commit ``e3c9ed1`` with an empty ``build/``, ``make signoff THREADS=4 ROUTE_THREADS=8
SIGNOFF_ARGS=--record`` ran for 2 h 56 min and rebuilt the three releases: release 1.0 to its GDS in 58 min, release 1.1's ECO
stages in about 40 min (its ``final.odb`` equal to the byte to run 15's), and release 1.2's synthesis, rewire, route
(4.5 min), GDS (3.3 min) and views in about 15 min. Release 1.2's ``final.odb`` equals the one that the stages of
commit ``8e745ab`` built in the working checkout, whose rewire script differs only in its report and its check
against the RTL's value. Every own check passed on the three databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.2
   * - Verdict
     - SIGNOFF OPEN, 28 passed, routing open on the ``tool:`` row
     - SIGNOFF OPEN, 29 passed, routing open on the ``tool:`` row
   * - Setup, hold
     - +0.366 ns, +0.054 ns (run 10's)
     - +0.194 ns (``func``, slow), +0.261 ns (``shift``, slow), +0.059 ns (fast)
   * - Power, IR drop
     - 117.42 mW, 0.50%
     - 129.57 mW, 0.54%
   * - DRC, LVS
     - 0 markers (3,674 s), pass (1,656 s)
     - 0 markers (3,657 s), pass (1,776 s)
   * - frozen, goals
     - not applicable
     - 0 cells added, removed, resized and moved, 23 nets rerouted; ``ports``, ``pins``, ``pin_order``, ``outline``,
       ``placement`` and ``base_layers`` kept
   * - bench, gatesim, coverage, mutants
     - pass (run 10's figures)
     - pass: 12 runs, 24 gate runs, 99.77% and 99.14%, 28 of 30 and 20 of 20
   * - own checks
     - all pass (idle 9.52%, insertion 2.785 ns and 1.278 ns)
     - all pass (idle 9.44%, insertion 2.787 ns and 1.278 ns, 24 chains)

``--record`` wrote release 1.0's rows equal to those held and added release 1.2's rows to ``runs/signoff.csv``.

The three sign-offs ran side by side, and at 05:46 the kernel stopped release 1.1's (``Out of memory: Killed process
23778 (python3) ... anon-rss:8151708kB``) while the three DRC decks ran together; its log ends after ``rtl``, with
every group before it passing. ``make signoff`` exited 2 for that reason alone. Run again alone on the same database
(``signoff run signoff/lena_adm_1v1.toml --record``, 60 min), release 1.1 gave SIGNOFF OPEN on the ``tool:`` row
alone, 29 passed, with run 14's figures: setup +0.194 ns, hold +0.059 ns, 129.57 mW, 4,858 cells added, 339 removed,
8 resized, 0 moved, 7,702 nets rerouted, DRC 0 markers (3,168 s), LVS pass; its rows were written equal. ``make
signoff`` now starts
release 1.2's sign-off when release 1.0's ends, so at most two run at once, as in runs 14 and 15.

What was not run: ``make signoff`` has not been repeated with the two-at-a-time order, and release 1.1's sign-off of
run 16 is not one command with the rest.
