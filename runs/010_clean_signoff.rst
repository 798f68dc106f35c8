Clean sign-off from a new checkout
==================================

``make signoff THREADS=4 ROUTE_THREADS=8`` was run in a new clone of commit e9a2f86 with an empty ``build/`` folder, so
that every stage from synthesis to the GDS with seal ring and fill was rebuilt from committed files in one go, then the
sign-off command and the project's own checks ran on the result. While the flow ran, the clone was moved forward to
commit 6665d99 before the sign-off step began. The commits in between change the testbench, the reference model, the
documents and the scripts of the reports, the bonding diagram and the clock report, and no input of any stage: each
stage's record (below) holds the hash of its inputs, and the same hashes come from commit 6665d99. The sign-off
command and the own checks therefore ran on the bench and scripts of 6665d99.

Stage records
-------------

Until this run a stage's stamp was written when make started, so an edit made while the flow ran left a stamp that
claimed the edit was built (run 7's stamps were rewritten by hand). Each stage now keeps a record,
``build/flow/NAME.built``, with the hash of its inputs taken as it starts. The record is written only when the stage
ends with its inputs unchanged, and only when every project file that the stage sourced or read as constraints is in
its input list (``flow/settings/common.tcl`` notes each one in ``NAME.read``). Make redoes a stage when its inputs
differ from its record, and a stage that has no record is redone. The check of the input lists was seen to refuse a
stage that read a settings file missing from its list. Every stage of this run ended with a record.

Flow
----

.. code-block:: text

   synthesis        40,543 logic cells, 7,597 flops, 0:53
   floorplan        die 2,594.0 um, core 1,863.84 x 1,863.54 um, 0:11
   power grid       4 straps of the other rail cut back from the feeds, 264 cell rails cut back from the banks, 0:19
   placement        global 3:31, scan 24 chains 0:03, detailed 1:29
   clock trees      12:40
   global route     0 overflow, Metal2 32.8%, Metal5 8.1% used, 17:41
   detailed route   0 violations, 27:22
   repair round     797 nets routed again, 0 violations, 0 antenna nets after 2 rounds, 513 diodes, 27:28
   ECO rounds       cells added, resized or moved: func typ 1 (clock-pin slew), func slow 15, func fast 1,
                    shift slow 1, shift fast 3; 4:15
   last route       6 grid via arrays removed under the pad feeds' own, 0 violations, 19:16
   GDS              seal ring and fill, 6:37
   total            2 h 02 min to GDS; 54,800 standard cells, 962,064 um2 without fill and diodes

The figures that runs 7 and 8 recorded for the same stages (repair round, diodes, ECO rounds, cell count and area)
come out the same here, so the stages that run 7's hand-written stamps had let stand gave no different result.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN lena_adm (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   OPEN  routing      5 of 6 items passed
           fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1297.000 2485.000 um, fsync on TopMetal2 at
           1377.000 2485.000 um, ... and 66 more [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4768 s
   PASS  lvs          24 of 24 items passed, 1730 s (compared 193865 instances, 55490 nets and 75 ports)
   PASS  record       21 of 21 items passed
   PASS  goals        3 of 3 items passed (die_area_um2 6.7288e+06, at most 6.7288e+06)
   figures: setup_slack_ns=0.36565 hold_slack_ns=0.05356 clock_slew_ps=106.2 clock_skew_ns=0.897 ir_drop_pct=0.496
            power_mw=117.42 cell_area_um2=964,883 placed_cells=55,318 wire_length_um=4.3532e+06 drc_violations=0
            mutants 28 of 30, control 20 of 20, lines 99.75%, branches 99.07%

The run took 206 minutes in all: 122 to the GDS, 80 for the sign-off command, whose DRC was the longest part, and 5
for the own checks. Every group passed except the routing check's ``top_layer`` item, which counts the 71 ports, pins
on TopMetal2 over the bond pads, as nets above Metal5. It was tried again with sign-off version 1.6d on run 9's
database before this run and gave the same 71. It stays listed as a ``tool:`` row, with ``make signal-layers`` in its
place. Run 8's 24 fill markers on the tile lines are gone, and DRC has no marker at all, so its pending row is
removed. The record check passed against run 8's ``runs/signoff.csv``: every figure of the record is the same as run
8's, so the file is not renewed.

.. list-table:: Worst slack by mode and corner in the sign-off (ns)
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

DRC rule sets
-------------

The sign-off's patience was raised from 4 to 8 before this run, so that no rule set could be cut off. Each rule set
ran to its end (seconds, from each deck's own log):

.. list-table::
   :header-rows: 1

   * - Rule set
     - Time (s)
     - Markers
   * - front-end main rules
     - 505
     - 0
   * - back-end main rules
     - 626
     - 0
   * - wells
     - 390
     - 0
   * - density
     - 1,168
     - 0
   * - extra rule sets 0 to 5
     - 4,038, 681, 1,184, 1,146, 2,046, 835
     - 0

The first extra rule set is the longest, at 67 minutes. It ran with the others, so the DRC group took 79 minutes.

Own checks
----------

.. code-block:: text

   PASS reset-x             0 unknown control outputs after reset
   PASS read-latency        5 to 5 cycles, all nine banks
   PASS die-rule            die 2594.000 um, 0.160 um over the rule's side
   PASS idle-power          9.52% of full load (typical corner, extracted)
   PASS signal-layers       0 signal shapes above Metal5
   PASS fill-rules          0 fill pieces break the filler width or spacing
   scan shift: all 24 chains shifted (routed netlist)
   PASS clk: insertion delay at most 2.717 ns, limit 3.5 ns       (slow)
   PASS clk: setup slack between branches at least 0.776 ns at the slow corner
   PASS clk: insertion delay at most 1.313 ns, limit 3.5 ns       (fast)
   PASS clk: hold slack between branches at least 0.067 ns at the fast corner

``make signoff``'s recipe at commit e9a2f86, which the running make had read, gave the clock report and the idle-power
check the flow's typical extraction for both corners. The clock report was therefore run again with each corner's own
extraction from ``make views`` (run 11): 2.785 ns at the slow corner and 1.278 ns at the fast one, setup between
branches +0.366 ns and hold +0.069 ns. The recipe now builds the views and gives those checks their extraction.

What was not run
----------------

- The clean run used the clock tree as it stands. The banks' clock lead of about 0.8 ns (plan, section Core tree as
  built) is not held by the clock tree script, and no change was made to that stage in this run.
- The probe runs of a core clock stop over 135 ns, which leave the transmitters a column late, are not part of the
  bench (interface specification, section Core clock stops).
