Release 1.1: long patch nets buffered, setup closed, make signoff for both releases (tool row open)
===================================================================================================

Run 13 left release 1.1 with setup misses through the long wires that the patch taps (-0.337 ns at the sign-off's
slow corner). Run 14 tries a re-timed patch, finds the cause of the misses in the placement of the patch, buffers the
patch's long nets in the place stage, and runs ``make signoff`` for both releases. The machine was new again, with an
empty ``/var/cache``.

Release 1.0 again
-----------------

``make gds views THREADS=4 ROUTE_THREADS=8`` in the working checkout with an empty ``build/`` (commit ``224db20``,
whose release 1.0 stage inputs are those of run 10) built release 1.0 in 54 minutes. A second new clone, whose
``make signoff`` is the sign-off run below, built it again; the two ``build/flow/final.odb`` are equal to the byte.

A re-timed patch, tried and withdrawn
-------------------------------------

The misses of runs 12 and 13 started at ``u_frame/strobe_sequence_q`` and ran through the adder that gives the number
due, the tag subtraction and the send decision (``pop``). Commit ``75d2649`` held the number due in the frame's own
register and registered the transmit port's comparisons of the head's tag a cycle ahead, with an assertion beside
them that they equal the direct comparisons. On the patched copy the bench passed (12 runs, 20 of 20 items), as did
coverage, mutants (the same five survivors as before) and gate simulation of the synthesized netlist; the assertion,
made wrong on purpose (lag 1 in place of 0), failed the bench in ``test=idle`` and ``test=clock_stop_long``.

On the routed database it was worse. The netlist stage copied a wider cone (1,645 cells added and 779 removed,
against 1,041 and 339), and the timing round read, before any repair, at the slow corner in ``func``:

.. code-block:: text

   ref_clk  -2.381 ns, 70 endpoints, strobe_q[17] to u_tx_drop/head_match_q
   clk      -0.675 ns, 17 endpoints (path delay): tag_q[1] to head_match_q -2.152 ns, storage_q[291] to line_data_q[0] -1.510 ns

The path report showed why: ``patch_497`` (``sg13g2_nand3_1``) drove 0.287 pF (3.9 ns slew) on a two-pin net whose
pins lie 400 um apart, routed through 1,853 ohm, by that resistance about twice that length; ``patch_487`` drove 0.137 pF and the
release 1.0 gate ``_40650_`` 0.289 pF to a new load 430 um away. The patch's cells are placed at the centre of the
pins they join and legalized into free sites, so a chain of new gates between a port's FIFO and its line registers
is strung out over several hundred um, and its routes detour through the routed release 1.0 wiring. The re-timing
moved the comparison onto those wires, so the patch went back to run 13's RTL (commit ``b8ee2b1``).

Long patch nets buffered
------------------------

The place stage now buffers every signal net with a new cell on it to at most 100 um a wire (``repair_design
-max_wire_length``, ``flow/eco_place.tcl``, setting ``eco_patch_max_wire_length``), with every other net held and every
release 1.0 cell given its master back afterwards; the buffers are new cells, legalized with the rest of the patch.
Holding the release 1.0 cells as ``dont_touch`` stopped the buffering (RSZ-3006: no buffer in front of a held cell's
pin), so their masters are restored instead. The repair rounds, timing and final stages are those of run 13.

ECO stages in the sign-off clone (``make signoff``, commit ``47a1338`` for the stages; THREADS=4, ROUTE_THREADS=8):

.. code-block:: text

   stage     time     result
   synth     24 s     41,253 logic cells, 7,748 flops (the patched copy)
   netlist   30 s     1,041 cells added (151 registers), 339 removed
   place     2 min 49 s  1,344 spare cells and ties; 16 leaf clock buffers; 151 flops stitched, 150 moved to their
                     neighbour's scan enable leaf; 2,427 buffers on 965 of the 1,879 nets with a new cell; 5,132 nets
                     routed again globally
   route     21 min 22 s  0 violations, 0 antenna nets after 2 rounds, 0 nets left open
   timing    52 s     setup (func, slow, extracted): +0.072 ns (clk) and +0.104 ns (ref_clk) before, no failing
                     endpoint; 8 cells sized. Hold (shift, fast): -0.236 ns before (10 endpoints, new chain links),
                     12 hold buffers
   final     9 min 25 s  0 violations, 0 antenna nets, 0 nets left open; 59,319 standard cells, 1,020,393.2 um2
                     (flow count, fill and diodes left out)
   gds       3 min 11 s
   views     1 min 37 s

The working checkout built the same stages with equal reports (place, timing and final reports compared).

Sign-off
--------

In a second new clone (``/var/cache`` folder, empty ``build/``), ``make signoff THREADS=4 ROUTE_THREADS=8
SIGNOFF_ARGS=--record`` was started at commit ``0c9e1d0`` (the re-timed patch) and stopped during release 1.0's
detailed route once that patch had failed in the working checkout; ``make gds views`` then finished release 1.0 in the
same clone from the stage records (38 minutes). After ``git pull`` to commit ``47a1338``, ``make signoff THREADS=4
ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` skipped the release 1.0 stages (inputs unchanged), built the ECO stages above,
and ran both sign-offs side by side with the own checks, in 95 min 21 s, exit 0. So the run is one ``make signoff`` from
an empty ``build/`` in a new checkout, interrupted once and continued at a later commit; it is not a single
uninterrupted command.

.. code-block:: text

   release 1.0  SIGNOFF OPEN lena_adm (not signed off): 28 passed; open: routing
                setup +0.365652 ns, hold +0.05356 ns, 117.42 mW, IR 0.496%, DRC 0 markers (3,282 s), LVS pass (1,235 s)
                synth_cells 40,614, record: the 19 figures written equal run 10's (runs/signoff.csv unchanged)
   release 1.1  SIGNOFF OPEN lena_adm-1v1 (not signed off): 29 passed; open: routing
                setup +0.194222 ns (func, slow), hold +0.059403 ns (func, fast)
                129.57 mW (typical, test=workload), IR 0.536% on VDD, 0.517% on VSS
                DRC 0 markers, 863 rules and density (3,289 s); LVS pass, 24 of 24 items (1,338 s)
                frozen: 0 ports, pins, pin order, outline or placement changes; cells added 4,858 (goal at most 5,189),
                removed 339 (at most 339), resized 8, moved 0; 7,702 nets rerouted
                equiv: 7,755 registers, 32 outputs, 2,772 macro inputs proved equal to the 1.1 synthesis
                bench 20 of 20 items; coverage lines 99.768% (860 of 862), branches 99.14% (461 of 465);
                mutants 27 of 30, control 18 of 20 (the five survivors of the verification document)
                clock slew 110.35 ps (typical); synth_cells 41,324; 19 figures recorded in runs/signoff.csv

The only open item of each release is the routing check's ``top_layer`` item, the ``tool:`` row of
``signoff/pending`` (71 port nets on TopMetal2 over the bond pads), for which ``make signal-layers`` stands in. Before
and after the ECO at the sign-off's corners:

.. code-block:: text

   figure                     release 1.0       release 1.1 (run 13, partial)   release 1.1 (run 14)
   setup, func, slow          +0.366 ns         -0.337 ns                       +0.194 ns
   setup, shift, slow         (passes)          -0.079 ns                       +0.272 ns
   hold, fast                 +0.054 ns         +0.063 ns                       +0.059 ns
   hold, slow                 (passes)          (passes)                        +0.104 ns (shift), +0.132 ns (func)
   setup, typical / fast      (passes)          not read                        +1.152 ns / +1.092 ns (func)
   power (typical)            117.42 mW         not run                         129.57 mW
   standard cells             54,800            57,060                          59,319 (flow count)

Own checks
----------

The own checks ran in the same ``make signoff``, at commit ``3318647`` (below), on each release's final database:

.. code-block:: text

   check            release 1.0                      release 1.1
   reset-x          pass, 0 unknown outputs          pass, 0 unknown outputs (patched RTL)
   read-latency     pass, 5 cycles, nine banks       pass, 5 cycles, nine banks
   die-rule         pass, 2,594.000 um               pass, 2,594.000 um
   idle-power       pass, 9.52%                      pass, 9.44%
   signal-layers    pass, 0 shapes above Metal5      pass, 0 shapes above Metal5
   fill-rules       pass, 0 markers                  pass, 0 markers
   scan-shift       pass, all 24 chains              pass, all 24 chains, the 151 new flops included
   clock-report     pass, insertion 2.785 / 1.278 ns pass, insertion 2.787 / 1.278 ns (slow / fast)

Two own-check faults were found and mended on the way:

- ``idle-power`` and ``clock-report`` on release 1.1 counted the 960 open outputs of the spare cells as cell outputs
  missing from the SPEF (``scripts/spef_coverage.tcl``). An output on no net has nothing to annotate and is no longer
  counted. The check still fails on a bad input: a copy of release 1.1's slow SPEF with one net's section taken out
  gave "1 cell output have no net in lena_adm_slow.spef" and a failing ``clock-report``.
- The patch picture counted every filler as a patch cell, since the final stage inserts fill anew, and drew a red
  square. Fillers are now drawn as fill (``flow/eco_picture.tcl``); ``runs/lena_adm_eco_patch.png`` is the picture of
  this run (120 um square in the drop transmit port, 254 patch cells; red patch, blue spares, grey release 1.0).

Those two changes (commits ``dfddde7`` and ``3318647``) were pulled into the sign-off clone while its sign-off ran,
before its own checks, which so ran at ``3318647``; neither changes a stage input or a sign-off file. The pull also made ``make`` copy the patched sources into ``build/eco/src``
again (a script in the copied tree had changed) while the release 1.1 sign-off ran its mutants; the copy was equal in
content and the mutant group passed.

Run 15: one make signoff of the final commit
--------------------------------------------

In a new clone of commit ``9ba2d1b`` with an empty ``build/``, one uninterrupted ``make signoff THREADS=4
ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` rebuilt release 1.0, the ECO on it, and ran both sign-offs and the own checks
in 143 min 53 s, exit 0:

.. code-block:: text

   release 1.0  SIGNOFF OPEN lena_adm (not signed off): 28 passed; open: routing
                setup +0.36565 ns, hold +0.05356 ns, 117.42 mW; DRC pass (2,971 s), LVS pass (1,246 s)
   release 1.1  SIGNOFF OPEN lena_adm-1v1 (not signed off): 29 passed; open: routing
                setup +0.19422 ns, hold +0.059403 ns, 129.57 mW; DRC pass (3,111 s), LVS pass (1,288 s)
   own checks   all pass on both releases (idle-power 9.52% and 9.44%, scan shift all 24 chains on each)

Release 1.1's ``build/eco/release/final.odb`` equals run 14's to the byte, and ``--record`` left ``runs/signoff.csv``
as committed (every figure equal).
