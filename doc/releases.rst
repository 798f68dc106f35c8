=================
Lena-ADM releases
=================

Releases 1.0 to 1.2
===================

Releases 1.0, 1.1 and 1.2 share one set of base layers. Release 1.0 is the chip as frozen, release 1.1 a functional
ECO on its routed database, and release 1.2 a metal-only change on release 1.1's. All three are built from commit
``b5f2f5f``, where release 1.0's sources stand in ``rtl/``, ``tb/`` and ``model/`` and the later releases are patches
in ``eco/`` that ``make`` applies to copies in ``build/``. Release 2.0 folds those patches into the sources, so the
commits after ``b5f2f5f`` build release 2.0 alone.

To rebuild the three releases, check out that commit in a worktree of its own with an empty ``build/`` and run the
whole sign-off with pinned threads:

.. code-block:: text

   git worktree add ../lena-adm-1v2 b5f2f5f
   cd ../lena-adm-1v2
   make signoff THREADS=4 ROUTE_THREADS=8

It builds release 1.0 to GDS, the release 1.1 ECO stages on its routed database, the release 1.2 metal-only stages on
release 1.1's, the hand-off views of each, and runs the sign-off of each release and the project's own checks. It
takes about four hours, with at most two sign-offs side by side. Each sign-off compares the project with the locked
bench and limits of its time, so against the locks of release 2.0 (release 1.2's bench and the power goal) the
configurations of commit ``b5f2f5f`` fail the lock item.

Run 17 (``runs/017_release_1v2_rebuild.rst``) is the last such rebuild. Its three final databases came out equal to
the byte to run 16's, and release 1.0's sign-off gave run 10's figures with every group passing but the lock item and
the ``tool:`` row. Release 1.1's sign-off was stopped by hand to leave memory for release 2.0's, so its last complete
sign-off is the one run again alone after run 16.

Run 20 built the three databases again in a new clone of ``b5f2f5f`` with an empty ``build/`` (the prerequisites of
``make signoff`` with ``THREADS=4 ROUTE_THREADS=8``), beside release 2.0's run 19. The three ``final.odb`` files are
equal to the byte to run 16's. The GDS files differ in their bytes and were not compared by shape. The sign-off part of
that ``make signoff``, with its two sign-offs side by side, was not started, because release 2.0's closure runs needed
the memory, so the order of two sign-offs at a time has still not run to its end on this commit.

Release 1.0
-----------

Release 1.0 is commit ``4f5a8bf``. The repository holds no tag, so a release is named by its commit. Its sources,
flow, constraints, bench and scripts are those of commit ``6665d99``, and the commits after it up to ``4f5a8bf``
change only the README, ``doc/``, ``runs/`` and the wording of the pending row.
Run 10 is its ``make signoff`` from a new checkout: the stages were built from commit ``e9a2f86``, whose stage inputs
equal those of ``6665d99`` (each stage's record holds the same hash), and the sign-off command and the own checks ran at
``6665d99``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Verdict
     - SIGNOFF OPEN: 29 groups pass, routing open on its ``top_layer`` item (``tool:`` row). The chip is not signed off.
   * - Own checks
     - all pass: reset-x, read-latency (5 cycles, nine banks), die-rule, idle-power (9.52%), signal-layers, fill-rules, scan-shift (24 of 24 chains), clock-report (2.785 ns slow, 1.278 ns fast)
   * - Hand-off
     - the hand-off views (``make views``), timing and power reports (``make reports``, ``runs/011_handoff_reports.rst``), pad list and bonding diagram (``doc/pads.rst``), integration notes (``doc/integration.rst``)
   * - Figures
     - run 10 (``runs/010_clean_signoff.rst``) and run 11 (``runs/011_handoff_reports.rst``); the README of commit ``4f5a8bf`` tabulates them by target


Release 1.1
-----------

Release 1.1 answers the one functional weakness of release 1.0: a core clock stop of more than 135 ns while a transmit
port runs left every running transmitter one column late until it was reset, with no status bit. In release 1.1
each column request carries a number, a transmit port sends a column only in its own column-time and sends 0x00 where
its column is missing, realigns by itself (within three column-times after a stop of up to 1.5 us, at a frame start
after a longer one), and sets its bit in the new register ``TX_EVENT`` (0x1E, write 1 to clear), which raises ``irq_n``
under ``TX_IRQ_MASK`` (0x1F). The interface specification (section Core clock stops) gives the rules, and `section Patches below`
the modules and tests that differ.

The sources of release 1.0 stay as they are. Release 1.1's RTL, model and bench changes are patches in ``eco/``, which
``make`` applies to a copy in ``build/eco/src``. The layout is an ECO on the routed release 1.0 database, in scripted stages
after the last release 1.0 stage, each with a record of its inputs in ``build/eco/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - synthesis
     - ``flow/synth.tcl``
     - the patched copy, with the release's own synthesis script
   * - netlist
     - ``flow/eco_netlist.tcl``, ``scripts/eco_netlist.py``
     - the changed registers' cones copied into the routed database, equal signals proved and reused, freed gates rewired in place, logic without a load removed
   * - place
     - ``flow/eco_place.tcl``, ``flow/eco_spares.tcl``
     - spare cells beside every unit, new cells into free sites beside their logic with every release 1.0 cell locked, buffers on every net with a new cell at most 100 um apart (the patch's routes detour through the routed wiring), new flops on leaf nets of their own clock branch and on the nearest chain of their domain with the scan enable leaf of the flop that they precede, repair of the patch, changed nets routed globally (a new net within one routing cell, for which the incremental global route saves no guide, is guided over its pins)
   * - route
     - ``flow/eco_reroute.tcl``
     - detailed route of the changed nets and antenna rounds (``flow/eco_common.tcl``), a second pass for any net left without wires (a net still open stops the stage), extraction
   * - timing
     - ``flow/eco_timing.tcl``
     - the last misses mended on the routed database with its extracted parasitics, one mode and corner a session as the sign-off loads them (setup in ``func`` at the slow corner, then hold in ``shift`` at the fast one), release 1.0 cells held
   * - final
     - ``flow/eco_final.tcl``
     - those nets routed in detail, with antenna rounds and the same open-net pass, into ``build/eco/release/``
   * - GDS
     - ``flow/gds.tcl``
     - stream, seal ring and fill as for release 1.0, in ``build/eco/release/``


Run 14 (``runs/014_release_1v1_closure.rst``) is release 1.1's sign-off: in a new clone with an empty ``build/``,
``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` built release 1.0, the ECO stages of commit ``47a1338`` on
it, and ran both sign-offs and every own check (the run was stopped once during release 1.0's route and continued at
a later commit; the record gives each step). Release 1.0's figures came out as run 10's, and its database equal to the
byte to the working checkout's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 14)
     - Release 1.1 (run 14)
   * - Verdict
     - SIGNOFF OPEN (tool row), 28 passed
     - SIGNOFF OPEN (tool row), 29 passed
   * - Setup, slow corner
     - +0.366 ns (``func``)
     - +0.194 ns (``func``); ``shift`` +0.272 ns
   * - Hold, fast corner
     - +0.054 ns
     - +0.059 ns
   * - Power, typical, ``test=workload``
     - 117.42 mW
     - 129.57 mW
   * - Static IR drop
     - 0.50% VDD, 0.48% VSS
     - 0.54% VDD, 0.52% VSS
   * - DRC, LVS
     - 0 markers (3,282 s), pass
     - 0 markers (3,289 s), pass
   * - Equivalence, RTL, frozen, goals
     - pass
     - pass: 4,858 cells added (goal at most 5,189), 339 removed (listed), 8 resized, 0 moved, 7,702 nets rerouted
   * - Bench, gatesim, coverage, mutants
     - pass
     - pass: 12 runs; lines 99.77%, branches 99.14%; mutants 27 of 30, 18 of 20
   * - Clocks, crossings
     - pass, clock slew 106.2 ps
     - pass, clock slew 110.4 ps
   * - Cells
     - 54,800 standard cells
     - 59,319 standard cells (flow count, fill and diodes left out): 1,041 patch cells, 1,344 spares and ties, 2,427 long-net buffers, 16 leaf clock buffers, repair and hold buffers; ``synth_cells`` 41,324
   * - Own checks
     - all pass (idle 9.52%, insertion 2.785 ns slow, 1.278 ns fast)
     - all pass: reset-x, read-latency (5 cycles, nine banks), die-rule, idle-power (9.44%), signal-layers, fill-rules, scan-shift (24 chains, 151 new flops), clock-report (2.787 ns slow, 1.278 ns fast)


What closed it: the patch's cells are placed at the centre of the pins they join, so its chains of new gates are
strung out over several hundred um inside a transmit port, and their routes detour through the routed release 1.0
wiring (one 400 um two-pin net carried 0.29 pF). Runs 12 and 13 tried sizing on the routed database and missed by
0.45 and 0.34 ns. Run 14 first tried a re-timed patch (comparisons registered a cycle ahead), which passed the bench
but read -2.38 ns on the layout and was withdrawn, and then buffered every net with a new cell to at most 100 um in the
place stage. The timing round then found no failing path at the slow corner (+0.104 ns before its 8 sizings), and
the sign-off read +0.194 ns. The 2,427 buffers raise the cells added above the first goal (2,762), so that goal now
counts them (``signoff/lena_adm_1v1.toml``). Runs 12 and 13 (``runs/012_release_1v1.rst``,
``runs/013_release_1v1_eco_fixes.rst``) record the open nets, scan enable slew and shift hold mended before.

.. image:: ../runs/lena_adm_eco_patch.png
   :alt: Release 1.1 patch area


The picture shows a 120 um square of release 1.1 in the drop transmit port (``make eco-picture``): patch cells red,
spare cells blue, release 1.0 cells grey, fill light grey.

Release 1.2
-----------

Release 1.2 adds the register ``REVISION`` (0x70, repeated up to 0x7F, read-only), whose bits [3:0] give the metal
revision (2, read as 0x0002), so that a host driver can tell the releases apart: release 1.0 needs its transmit ports in reset before a
core clock stop of more than 135 ns, and releases 1.1 and 1.2 need nothing. Releases 1.0 and 1.1 read 0x0000 there,
and they differ in ``TX_IRQ_MASK`` (section Release identification of the interface specification, and the integration
notes). The register is answered by the SPI interface from the address that it holds, and its four bits come from
tie cells, so a later metal-only release can change them.

The layout is release 1.1's routed database with eight spare cells rewired in metal and nothing else changed, in
scripted stages after the last release 1.1 stage, each with a record of its inputs in ``build/metal/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - synthesis
     - ``flow/synth.tcl``
     - release 1.1's patched copy with ``eco/1v2/rtl.patch``, for the sign-off's equivalence proof
   * - rewire
     - ``flow/metal_rewire.tcl``
     - finds the transmit, answer and address registers by name, maps the change onto the nearest free spares (a mux2, or a nor2 and an a21oi, for each bit; nor2 and nand2 for the decode), moves their inputs from the tie nets, holds every net to the fanout of 8, and routes the 23 touched nets globally; stops if a cell changed or the metal revision differs from the RTL's
   * - route
     - ``flow/metal_route.tcl``
     - detailed route of those nets with the fill in place and no diode, into ``build/metal/release/``; stops on a violation, an antenna or an open net
   * - GDS, views
     - ``flow/gds.tcl``, ``flow/views.tcl``
     - stream, seal ring and fill, and the hand-off views, as for release 1.0


Release 1.2 brings the bench cases that release 1.1's review had only simulated on its own: E1 over 26 restart phases,
E2, E11 and the SPI half of E3, with ``REVISION`` reads and the identification, in the same twelve runs. They pass on
release 1.1's RTL and netlists as well as on release 1.2's, so release 1.1 needs no fix for them. The first version
of the new bench found that the specification's rule for a restart differed by one edge from what both releases do;
the chip's behaviour, which sends the data, is now the rule. The bench also catches release 1.1's three surviving
mutants. Run 16 (``runs/016_release_1v2.rst``) records the cases, the rewiring and the timing before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 14)
     - Release 1.2 (run 16)
   * - Verdict
     - SIGNOFF OPEN (tool row), 29 passed
     - SIGNOFF OPEN (tool row), 29 passed
   * - Setup, slow corner
     - +0.194 ns (``func``); ``shift`` +0.272 ns
     - +0.194 ns (``func``); ``shift`` +0.261 ns (the SPI command's crossing into the core, whose address bits the decode loads)
   * - Hold, fast corner
     - +0.059 ns
     - +0.059 ns
   * - Power, typical, ``test=workload``
     - 129.57 mW
     - 129.57 mW
   * - Static IR drop
     - 0.54% VDD, 0.52% VSS
     - 0.54%
   * - DRC, LVS
     - 0 markers (3,289 s), pass
     - 0 markers (3,657 s), pass (1,776 s)
   * - Equivalence, RTL, frozen, goals
     - pass: 4,858 cells added, 339 removed, 8 resized, 0 moved, 7,702 nets rerouted
     - pass: 0 cells added, 0 removed, 0 resized, 0 moved, 23 nets rerouted; ``base_layers`` kept (same cells, places and fill)
   * - Bench, gatesim, coverage, mutants
     - pass: 12 runs; lines 99.77%, branches 99.14%; mutants 27 of 30, 18 of 20
     - pass: 12 runs; lines 99.77%, branches 99.14%; mutants 28 of 30, 20 of 20
   * - Clocks, crossings
     - pass, clock slew 110.4 ps
     - pass, clock slew 110.4 ps
   * - Cells
     - 59,319 standard cells (flow count); ``synth_cells`` 41,324
     - release 1.1's, 8 spares in use; ``synth_cells`` 41,257 (release 1.2's own synthesis)
   * - Own checks
     - all pass
     - all pass: reset-x, read-latency (5 cycles, nine banks), die-rule, idle-power (9.44%), signal-layers, fill-rules, scan-shift (24 chains, release 1.1's), clock-report (2.787 ns slow, 1.278 ns fast)
   * - Timing with the flow's Liberty (0.1.4), ``make eco-reports`` / ``make metal-reports``
     - setup +0.030 ns, hold +0.042 ns, worst bounded crossing +0.212 ns
     - setup +0.030 ns, hold +0.042 ns, worst bounded crossing +0.158 ns


Both releases meet timing with either Liberty revision. Release 1.2's hand-off views are in ``build/metal/release/views/``,
as release 1.0's in ``build/flow/views/``.

.. image:: ../runs/lena_adm_metal_patch.png
   :alt: Release 1.2 rewired spares


The picture shows a 240 um square over the SPI unit's cluster and the APS unit's cluster 1 (``make metal-picture``):
the eight rewired spares red, other spares blue, release 1.1 cells grey, fill light grey.

Functional ECO on release 2.0
-----------------------------

Release 1.1's procedure runs on release 2.0's routed database as ``make patch-*``. The patches of a folder are applied
to a copy of ``rtl/`` and ``design.json`` in ``build/patch/src``, the copy is synthesized with the flow's own script,
the changed cones are copied into the routed database, and the patch is placed, routed and timed in the stages of
release 1.1 (table in section Release 1.1). Each stage keeps a record of its inputs in ``build/patch/``, and the
result is ``build/patch/release/final.odb``. The targets are not part of ``make signoff`` or ``make ci``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``PATCH_DIR``
     - ``tests/eco_demo``
     - folder whose ``*.patch`` files are applied in name order with ``patch -p1 -F 0``
   * - ``PATCH_BASE``
     - ``build/flow``
     - folder with the routed database: ``final.odb``, ``synth.v``, ``adm_bondpad.lef`` and ``.gds``,
       ``reports/scan_chains.txt``

With the default ``PATCH_BASE`` make first brings the flow's own stages up to date. A database built elsewhere is
copied into a folder of its own and named, so that it is not rebuilt:

.. code-block:: text

   make patch-final PATCH_BASE=build/base THREADS=4 ROUTE_THREADS=4
   make patch-check PATCH_BASE=build/base
   make patch-views
   make reports-timing-func-slow REPORTS_DB=build/patch/release/final.odb \
        REPORTS_SPEF_DIR=build/patch/release/views REPORTS_OUT=build/timing_patch REPORTS_CORNERS="slow fast"

``make patch-check`` proves every endpoint of the result against the patched synthesis with python-sat. An endpoint
whose cone the patches changed must equal the patched synthesis, and any other must equal it or the base database,
which differs from its synthesis at the scan output multiplexers. ``PATCH_CHECK_DB`` names another database.

Release 2.0's database differs from release 1.0's in three ways that the stages now take into account. The base flow
has placed the spare clusters already, so the place stage keeps them and places none. The revision ties of
``REVISION`` are kept by the netlist stage's sweep even when a patch leaves one without a load, and cells that are
``dont_touch`` keep the flag through the place stage's sizing. A register whose reset value changes is a new cell
in the synthesis (its name carries the flop type), so the netlist stage removes the old one, closes its scan chain
over it and takes it off the chain list. The timing rounds read the routed database's parasitics scaled by 1.12 at
the slow corner and 0.88 at the fast one, as the sign-off scales them. The extraction runs in a session that writes
no database, because the extraction rewrites the routed wires and the detailed route then stops with DRT-1010
(non-orthogonal wire).

Demonstration
~~~~~~~~~~~~~

The demonstration patches in ``tests/eco_demo/`` change ``rtl/adm_regs.sv``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``b2_saturated.patch``
     - ``STATUS`` (0x10) bits [14:12]: set when the B2 count of the east, west or add port saturates, cleared with
       the count
   * - ``window_reset.patch``
     - the SD and SF window (``WINDOW``, 0x07) resets to 16 frames in place of 8

They demonstrate the procedure and are not a release. Neither the locked bench nor the sign-off was run on them.

The run below is ``make patch-final`` on run 18's routed database (commit ``a2f06fe``, copied into ``build/base``)
with ``THREADS=4 ROUTE_THREADS=4``, by stages whose inputs are those of commit ``8201cc0``. ``make patch-check`` ran
with ``scripts/eco_netlist.py`` of commit ``37c14ad``, which changes only the check's arguments.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 37,134 logic cells and 7,751 flops (release 2.0: 7,748)
   * - netlist
     - 3,226 of 26,224 endpoints with another cone, 23 not proved equal; 5 registers added, 2 removed; 185 cells
       added (68 on freed cells of the old cones), 155 removed; 3,297 proofs
   * - place
     - 1,920 spare cells and ties of the base flow kept; 5 new flops on existing clock leaves and stitched into
       their chains, 2 removed flops taken off theirs; 457 buffers on the 505 nets with a new cell (at most 100 um
       a wire); no release 2.0 cell resized; 1,122 nets routed again globally
   * - route
     - 0 violations, 0 antenna nets after 2 repair rounds, no net left open; 54,112 standard cells (release 2.0:
       53,613); 1,416 s, 4.1 GB
   * - timing
     - setup round (``func``, slow): one cell sized; hold round (``shift``, fast): worst +0.051 ns on the new chain
       link into ``b2_saturated[0]``, nothing added
   * - final
     - 0 violations, 0 antenna nets, no net left open; 437 s, 3.4 GB
   * - check
     - 3,241 endpoints of changed cones and 22,951 others proved, 0 differ; the unpatched release 2.0 database fails
       with 38
   * - scan
     - ``make scan-shift`` with the stage's chain list (``build/patch/reports/scan_chains.txt``): all 24 chains
       shifted, 7,991 flops (release 2.0: 7,988)

The timing below comes from ``make reports-timing-*`` on each database with its own parasitics at the slow and fast
corners (``make patch-views`` for the ECO database, run 18's views for release 2.0), one mode and corner a session.

.. list-table:: Worst slack (ns), release 2.0 and the demonstration ECO
   :header-rows: 1

   * - Check
     - Release 2.0 (run 18)
     - ECO
   * - ``func`` setup, slow, ``clk``
     - -0.278
     - -0.271
   * - ``func`` hold, slow, ``clk``
     - +0.238
     - +0.292
   * - ``func`` setup, fast, ``clk``
     - +4.593
     - +4.572
   * - ``func`` hold, fast, ``clk``
     - +0.083
     - +0.087
   * - ``func`` setup, slow, ``spi_sclk``
     - +0.100
     - +0.079
   * - bounded crossing ``spi_sclk`` to ``clk``, slow
     - +0.757
     - +0.132
   * - ``shift`` hold, slow and fast, ``clk``
     - +0.056, +0.062
     - +0.056, +0.056

The worst setup path of both is release 2.0's crossbar path (``u_xbar/source_q[274]`` to ``column_q[274]``), whose
fix is committed after run 18. The patch takes 0.625 ns from the SPI command's crossing into the core. The worst
path of that crossing runs from the held address bit 5, which gained loads of the patch, through six buffers that the
place stage added, to ``spi_response_data[9]``.

Metal-only changes
~~~~~~~~~~~~~~~~~~

``flow/metal_rewire.tcl`` takes a spare as free unless one of its outputs reaches an input other than a scan input
(SCD) or a chain's scan output multiplexer, through buffers and hold delays at most (``flow/spare_use.tcl``), as
``make spare-check`` judges it. An open output alone does not tell, because every spare flop of release 2.0 drives
the next scan input of its chain. ``make free-spares FREE_DB=...`` lists the spares by kind on a database.

.. list-table:: Spares on run 18's routed database (``make free-spares``)
   :header-rows: 1

   * - Kind
     - Spares
     - Output open
     - Free
   * - ``sg13g2_sdfrbpq_1``
     - 240
     - 0
     - 240
   * - ``sg13g2_nor2_1``
     - 240
     - 240
     - 240
   * - ``sg13g2_a21oi_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``, ``sg13g2_nand2_1``, ``sg13g2_xor2_1`` (each)
     - 160
     - 160
     - 160
   * - ``sg13g2_buf_2``, ``sg13g2_o21ai_1`` (each)
     - 80
     - 80
     - 80
   * - all
     - 1,440
     - 1,200
     - 1,440

The demonstration's ECO database gives the same counts. With ``FREE_CASE=tests/cases/spare_flop_used.tcl``, in which
a spare flop drives a spare nand2 that drives a spare inverter, 239 flops and 159 nand2 are free. The rest of
``flow/metal_rewire.tcl`` builds release 1.2's ``REVISION`` register, which release 2.0 has in its base layers, so it
was not run. ``make metal-revision`` is release 2.0's metal-only change.

Not covered
~~~~~~~~~~~

The demonstration did not run the locked bench, the gate-level simulation, the GDS, fill or DRC, or the
sign-off. The ECO stages do not use the base flow's spare cells for a functional patch.
The place stage buffers every net that gains a new cell, so a small change in a register file that taps widely
spread nets gets far more buffers than gates (457 for 185). The slack tables of the route and final stages use the
nominal extraction with both corners in one session.

Patches
-------

Release 1.1 patches
~~~~~~~~~~~~~~~~~~~

Release 1.1 is release 1.0 with the transmit ports realigning by themselves after a core clock stop of any length
(section Core clock stops of the interface specification). The release 1.0 sources stay as they are, so that
``make`` still rebuilds the release 1.0 database with the records of its stages. Release 1.1 is built from a copy of
the sources in ``build/eco/src`` with the patches below applied, and its layout is an ECO on the routed release 1.0
database (``flow/eco_patch.mk``).

.. list-table::
   :header-rows: 1

   * - Patch
     - File
     - Change
   * - ``rtl.patch``
     - ``rtl/adm_frame.sv``
     - each column request gets a number (its count modulo 4), and the strobes count the same numbers, so that the
       number due at each strobe is known
   * -
     - ``rtl/adm_read.sv``
     - the number travels with the position through the five read stages to the transmit FIFO
   * -
     - ``rtl/adm_gray_fifo.sv``
     - the write and read indices are brought out, so that a port can keep tags beside the entries without renaming
       the FIFO's storage registers
   * -
     - ``rtl/adm_tx_port.sv``
     - a tag beside each FIFO entry holds the number and the position; a port sends a column only at the strobe of
       its number and position and drops stale ones, a column-time without its column is sent as 0x00, and a missed
       column is reported to the core side by a request and acknowledge pair
   * -
     - ``rtl/adm_regs.sv``
     - registers ``TX_EVENT`` (0x1E, write 1 to clear) and ``TX_IRQ_MASK`` (0x1F), and ``irq_n`` from both event
       registers
   * -
     - ``rtl/adm_core.sv``
     - wiring of the numbers and of the transmit ports' reports
   * - ``bench.patch``
     - ``tb/lena_adm_tb.sv``, ``model/``
     - the reference model of the new behaviour and the testbench runs of long clock stops

``eco/design.json`` is the design description of release 1.1 for the sign-off (``signoff/lena_adm_1v1.toml``). It
names the patched copy and adds the new bench runs. Every other module, test and script is the same in both releases.

Release 1.2 patches
~~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1 with register ``REVISION`` (section Release identification of the interface
specification), made in metal alone from release 1.1's spare cells. Its patches in ``eco/1v2`` are applied to a copy
of release 1.1's patched sources in ``build/metal/src`` (``flow/metal_patch.mk``), so that releases 1.0 and 1.1 are
still built from their own sources. ``eco/1v2/design.json`` names that copy for the sign-off
(``signoff/lena_adm_1v2.toml``), and ``eco/1v2/design_1v1.json`` names release 1.1's RTL with release 1.2's bench, so
that the new bench runs also judge release 1.1
(``signoff run signoff/lena_adm_1v1.toml -D description=eco/1v2/design_1v1.json --only bench,gatesim``).

.. list-table::
   :header-rows: 1

   * - Patch
     - File
     - Change
   * - ``1v2/rtl.patch``
     - ``rtl/adm_spi.sv``
     - bits [3:0] of the answer loaded into the transmit register take the metal revision (2) while the held address
       is 0x70 to 0x7F
   * - ``1v2/bench.patch``
     - ``tb/lena_adm_tb.sv``, ``model/``, ``tests/cases/``
     - reads of ``REVISION`` and the release identification against the define ``EXPECT_REVISION``; several
       ``fsync`` steps a run, with clock stops and ports released just before (findings E1, E2 and E11); SPI commands
       given during a clock stop (the SPI half of E3); a late transmit release and short clock stops that catch two
       mutants; the transmit release window of the model one ``ref_clk`` edge earlier

.. list-table:: What differs between the releases
   :header-rows: 1

   * - Releases
     - Modules
     - Tests
   * - 1.0 and 1.1
     - ``adm_frame``, ``adm_read``, ``adm_gray_fifo``, ``adm_tx_port``, ``adm_regs``, ``adm_core``
     - ``test=pages`` folded into ``test=workload``; ``test=clock_stop_long`` added; ``TX_EVENT`` read at the end of
       every other run
   * - 1.1 and 1.2
     - ``adm_spi``
     - ``test=spi``, ``test=commit``, ``test=commit_switch``, ``test=clock_stop_long`` and ``test=port_reset`` extended;
       the same twelve runs
   * - 1.0 and 1.2
     - both of the above: ``adm_frame``, ``adm_read``, ``adm_gray_fifo``, ``adm_tx_port``, ``adm_regs``, ``adm_core``
       and ``adm_spi``
     - both of the above

Release 1.2's layout is release 1.1's routed database with eight spare cells rewired in metal
(``flow/metal_rewire.tcl``, ``flow/metal_route.tcl``), and every other module, test and script is the same in both.

Release 2.0
-----------

Release 2.0, the base-layer respin with release 1.2's function, is commit ``9d00301`` (runs 19 and 23). Release 3.0
supersedes it on the same die and pad ring, with release 2.0's function and ``REVISION`` 0x0030 in place of 0x0020.
On the machine of runs 24 to 26, release 2.0's own commit stops in the repair round on the incremental global route
(``GRT-0013``, run 24's record), so release 2.0 is rebuilt from commit ``2ae5caf``. That commit has release 2.0's RTL,
bench and flow settings, with the repair round and the ECO rounds run without buffer removal, and the fast grade's
configuration beside them:

.. code-block:: text

   git worktree add ../lena-adm-2v0 2ae5caf
   cd ../lena-adm-2v0
   make signoff THREADS=4 ROUTE_THREADS=8

Run 24 is that command from an empty ``build/``. Its databases up to the repair round equal to the byte those of a
build of ``90b0646`` with the same repair round, and its ``lena_adm`` sign-off fails one pin of the electrical check
(the slew into ``u_bank_w0``'s port B address, 0.635 ns against 0.595 ns), which runs 19 and 23 passed. Releases 1.0
to 1.2 (commit ``b5f2f5f``) were not rebuilt on that machine.

Release 3.0
-----------

Release 3.0 is commit ``960fac8`` (run 31): release 2.0's function and die in two grades of core clock, signed off on
one layout at 7.518 ns and at 6.430 ns, with ``REVISION`` 0x0030. It is built from ``main`` at that commit:

.. code-block:: text

   git worktree add ../lena-adm-3v0 960fac8
   cd ../lena-adm-3v0
   make signoff THREADS=4 ROUTE_THREADS=8
   make reports && make reports GRADE=155

Two builds of the commit do not give the same database to the byte, because the tree stage differs from run to run
(runs 29 and 30; run 31's tree stage equals run 29's to the byte), so each build's figures are its own. Run 31's
record gives its sign-off. Run 30 built ``442ec07``, which differs from ``960fac8`` in port A's lead end and its
self-test case. Release 3.1 supersedes release 3.0.

Release 3.1
-----------

Release 3.1 is commit ``8481633`` (runs 33 and 34): release 3.0's function, die, pad ring and package, with ``REVISION``
0x0031, built by a flow that gives one layout from one commit. It is built from ``main`` at that commit:

.. code-block:: text

   git worktree add ../lena-adm-3v1 8481633
   cd ../lena-adm-3v1
   make signoff THREADS=4 ROUTE_THREADS=8
   make reports && make reports GRADE=155

Runs 33 and 34 built that commit in two new clones with empty ``build/`` folders on one machine (15 cores), and every
stage database and the GDS came out equal to the byte. Run 33's record gives the hashes, its sign-off and the figures,
and ``runs/signoff.csv`` and the layout picture are the released layout's. The commits after ``8481633`` change
documents and records only.

The flow changes from release 3.0 are these. The tree and placement stages flip cells by the project's own rule in
the database's order, in place of ``optimize_mirroring``, whose order followed the nets' addresses in memory and gave
four different tree stage databases in seven builds of one placement. The GDS is written without time stamps. The slow
functional ECO round buffers a gate that has no larger size where its slew passes 1.0 ns on a failing path. The ECO
stage ends with a closing gate that stops the build, and removes ``final.odb``, on any miss of setup, hold, slew,
capacitance or fan-out at either grade, and on a net whose extraction is in pieces. Run 32, a build of the same
placement without the buffer step and the gate, reached the GDS with -0.621 ns at 6.430 ns, which the gate now stops.
``make clock-report`` judges port B's lead against a window of its own at each grade. Run 33's record gives the
details and the figures.

Release 4.0
-----------

Release 4.0 is commit ``21a66f5`` (run 37): release 3.1's die, pad ring, package and grades, with five
corrections of its logic and ``REVISION`` 0x0040, and an antenna diode beside each SRAM input and each gate that an
SRAM output drives. Its layout is a new build of the corrected sources, so it has a new set of base layers and a new
major number. It is built from ``main`` at that commit:

.. code-block:: text

   git worktree add ../lena-adm-4v0 21a66f5
   cd ../lena-adm-4v0
   make signoff THREADS=4 ROUTE_THREADS=8
   make reports && make reports GRADE=155

Release 3.1 and the earlier releases differ from release 4.0 in these cases, each of which needs two events within a
few cycles. The interface specification states release 4.0's behaviour in the section named.

.. list-table::
   :header-rows: 1

   * - Case
     - Releases 1.0 to 3.1
     - Release 4.0
     - Section
   * - ``NODE`` written while an APS evaluation walks the ring map
     - the evaluation can use the node ID of one value and the ring size of another, or the old value for the walk
       and the new one in the K-bytes
     - ``NODE`` and ``RING_SIZE`` are taken at the evaluation and held to its end
     - States
   * - a window end that changes SD and SF of a side
     - SD changes one ``clk`` cycle before SF, which a ``SIDE_STATUS`` read or an evaluation in that cycle sees
     - both change in one cycle
     - Signal failure and degrade
   * - a receive write and a read of its address in one cycle, after a core clock stop
     - both reach the bank, whose datasheet allows no such pair; the read carries AIS-P
     - the write is dropped, within a recovery, so no column is read as data from that address
     - Writing the switch memory
   * - two restarts of the transmit timing within 22 ``ref_clk`` edges
     - the three transmit ports can send position 0's column without its frame pulse, and a frame pulse over another
       position's column
     - each restart whose first column was requested reaches the pins 24 edges after it
     - Transmit port
   * - a transmit port entering reset
     - the forwarded clock's gate enable falls at once, so its latch can go metastable and shorten a high phase
     - the enable changes at a rising ``ref_clk`` edge, and the high phase of the cycle in progress is sent whole
     - Transmit port

The flow changes from release 3.1 are these. The limits round's setup guard, which shortened hold buffers on a path
that misses setup on the last route's extraction, also sizes up the path's slowest output within its family, or
buffers a gate that has no larger size, as the slow ECO round does. The weak-driver buffers of the slow ECO round and
of the guard are connected to the supplies and then held through the instance that the tool returns, because
``global_connect`` passes over a held instance. Each SRAM input, and each gate that an SRAM output drives, gets a
``sg13g2_antennanp`` of its own within 60 um (``flow/macro_diodes.tcl``), since the router's antenna check does not
see the metal and the gates inside the SRAMs: the global route stage adds them, and the later rounds add those that
their changes leave without one. The typical ECO round's clock split takes, with each register whose clock pin is over
the slew limit, the registers of the same net within 150 um of it. The final database is touched once the closing
gate passes, so that a later ``make`` does not build it again.

Run 37 built the layout from an empty ``build/`` folder on a new machine, with the stages at ``9717460``; the commits
from there to ``21a66f5`` change no stage input. Both grades gave SIGNOFF OPEN on the rows that release 3.1 left open,
and every own check passed, ``make antenna-strict`` among them. The record of run 37 gives the details and the
figures, and ``runs/signoff.csv`` and the layout picture are run 37's. Release 4.0 supersedes release 3.1.

Commands and views
------------------

The tools are those of the machine image: Yosys with ``read_slang``, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, ImageMagick (for the layout picture and the bonding diagram), the IHP SG13G2 PDK in ``$PDK_ROOT``, and the
sign-off command ``signoff``, which judges every result and which the project needs.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - the test command: ``signoff`` on the sources of the standard grade (lock, design, bench, mutants and coverage with the range bench) and of the fast grade (lock, design, bench), ``make range-assert`` and its self-test, the self-test of the split-net finder, ``make design-pair`` and its self-test, the strict antenna check's self-test, the flow through scan stitching, the floorplan and scan check and its self-test, the spare check and its self-test, and ``signoff --early`` of both grades on the stitched database
   * - ``make place``
     - synthesis, floorplan, power grid, global placement, spare cells, scan stitching and detailed placement in ``build/flow/``
   * - ``make gds``
     - clock trees, global and detailed routing, the repair round, ECO rounds, limits round and closing gate, and the GDS with seal ring and fill
   * - ``make views``
     - hand-off views in ``build/flow/views/`` (below)
   * - ``make reports``, ``make reports GRADE=155``
     - timing of both modes at three corners and power at the typical corner, full load and idle, at the standard or the fast grade, in ``build/reports/`` or ``build/reports_155/``
   * - ``make path-classes GRADE=155``
     - setup paths of the final database under ``CLASSES_MARGIN`` at a grade's period, by edge of the read pipeline and by unit
   * - ``make signoff``
     - every stage to GDS and the views, then ``signoff run`` of both grades side by side and the project's own checks, those that depend on the core clock at both grades, and the strict antenna check (``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``)
   * - ``make checks``, ``make read-latency idle-power GRADE=155``
     - the project's own checks: reset, read latency, assertions across the core clock range, die rule, idle power, signal layers, fill rules; the second at the fast grade
   * - ``make range-assert``
     - the locked runs at 7.518 ns and the range cases at 6.430 to 6.500 ns with the RTL's assertions on, in ``build/checks/range_assert/``
   * - ``make scan-shift``, ``make clock-report``
     - shift simulation through every chain; insertion, skew and bank clock lead of every clock branch and the worst paths between branches, at the grade's period (``GRADE=155`` for the fast grade)
   * - ``make antenna-strict``, ``make antenna-strict-selftest``
     - the kit's antenna deck in its strict form on ``ANTENNA_GDS`` (by default the final GDS), with the metal and gates inside the SRAMs, in ``build/checks/antenna_strict/``; the self-test on two drawn cases, a diode joined through Metal2 (must fail) and on Metal1 (must pass)
   * - ``make extra-gatesim``, ``make extra-gatesim-selftest``
     - the six runs of the two timing corner case benches on the netlist of ``GATESIM_DB`` (by default the final database), and the self-test with two transmit data pads swapped
   * - ``make final-gate``, ``make final-gate-selftest``
     - the closing gate of the ECO stage on the final database as it lies, and its self-test on the repair round's database, which must stop it
   * - ``make trace-compare TRACE_B=FOLDER``
     - the first command whose database differs between this build and another, both built with ``FLOW_TRACE=1``
   * - ``make spare-check``, ``make revision-ties``
     - content, ties, clocks and reach of the spare cells; the ``REVISION`` tie pairs with the pins they drive
   * - ``make metal-revision METAL_MINOR=N``
     - a later metal-only release: ``REVISION``'s minor number stepped on the routed database, into ``build/metal/``
   * - ``make patch-final PATCH_DIR=... PATCH_BASE=...``, ``make patch-check``
     - functional ECO: the patches of a folder on a routed database, into ``build/patch/``, and the proof of every endpoint against the patched synthesis
   * - ``make free-spares``
     - free spare cells of each kind in a database, spare flops included
   * - ``make bonding``
     - bonding diagram ``doc/bonding.png`` and the wire table in ``doc/pads.rst``, failing on a crossing wire
   * - ``make ring-drc``
     - the pad ring alone through the kit's DRC deck
   * - ``make pad-list``
     - regenerates the pad list in ``doc/pads.rst`` (then ``make bonding`` adds the wires)

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File in ``build/flow/views/``
     - Corner and mode
   * - GDS with seal ring and fill
     - ``lena_adm.gds``
     - none
   * - abstract
     - ``lena_adm.lef``
     - none
   * - netlist without fill and antenna cells
     - ``lena_adm.v``
     - none
   * - netlist with every cell and supply pins
     - ``lena_adm_pg.v``
     - none
   * - constraints, standard grade
     - ``lena_adm_func.sdc``, ``lena_adm_shift.sdc``
     - ``func``, ``shift``, clock trees built, ``clk`` at 7.518 ns
   * - constraints, fast grade
     - ``lena_adm_155_func.sdc``, ``lena_adm_155_shift.sdc``
     - the same, ``clk`` at 6.430 ns
   * - timing models
     - ``lena_adm_slow.lib``, ``lena_adm_typ.lib``, ``lena_adm_fast.lib``
     - each corner in a session of its own, ``func``; the same at both grades
   * - parasitics
     - ``lena_adm_slow.spef``, ``lena_adm_typ.spef``, ``lena_adm_fast.spef``
     - each corner

``build/`` holds every generated file and is not part of the repository. A stage is redone when the content of its
inputs differs from the record that it left when it last ran (``build/flow/NAME.built``), so a checkout laid anew
rebuilds nothing that has not changed. With ``FLOW_TRACE=1`` every stage writes its database after each command that can change the design
(``build/flow/trace/``), and ``make trace-compare TRACE_B=OTHER_BUILD`` names the first command whose database differs
between two builds.
