Runs 32 to 34: one commit, one layout (release 3.1)
===================================================

Release 3.0 (run 31) could not be given again from its commit: runs 30 and 31 had the same flow inputs and thread
counts, yet their tree stage databases differed, and the fast grade kept +0.171 ns on one layout and +0.058 ns on the
other. This record finds the command where builds part, fixes it, adds a closing gate to the ECO stage, and builds the
final commit twice from empty ``build/`` folders. The layout changes with the fix, so it is release 3.1, with
``REVISION`` 0x0031 from its tie cells and release 3.0's function otherwise.

Where builds parted
-------------------

The stage databases of the builds on this machine with the same inputs agree up to the placement stage and part in the
tree stage. Runs 29 and 31 then agree up to the ECO route, since their tree stages happened to agree:

.. list-table:: SHA-256 of the stage databases (first ten digits)
   :header-rows: 1

   * - Stage
     - Run 29
     - Run 30
     - Run 31
     - Attempt 3's build
   * - ``place.odb``
     - 06ea1ea0a5
     - 06ea1ea0a5
     - 06ea1ea0a5
     - 06ea1ea0a5
   * - ``cts.odb``
     - 8e64bf5c08
     - fa0d827a86
     - 8e64bf5c08
     - 165430d107
   * - ``route.odb``
     - 7897073386
     - 1aa3a4dd29
     - 7897073386
     - 6d7176fb47
   * - ``eco_route.odb``
     - e4d7e45dfc
     - 9199b492b8
     - e4d7e45dfc
     - (not kept)

The tree stage was then run three times side by side from run 31's ``place.odb`` with ``FLOW_TRACE=1``, which writes
the database after every command that can change the design and notes its SHA-256 (``flow/settings/common.tcl``).
The three runs agree through the tree builder, the design and timing repairs and the detailed placement after them,
and part at ``optimize_mirroring``:

.. code-block:: text

   command                 run A       run B       run C
   007 detailed_placement  6ee8acf9f3  6ee8acf9f3  6ee8acf9f3
   008 optimize_mirroring  afedd7c277  5f0b42bfb8  afedd7c277    mirrored 23,398 / 23,399 / 23,398
   009 global_connect      8946ecc997  fa0d827a86  8946ecc997

Run B's database is run 30's to the byte. Seven builds of one placement have given four tree stage databases, told
apart by the count of mirrored cells alone (23,396 in attempt 3, 23,397 in runs 29 and 31, 23,398 and 23,399).

``optimize_mirroring`` keeps each net's box in a hash map keyed by the net's address, copies the boxes into a list in
the map's order and sorts it by length with an unstable sort, so nets of equal length are visited in an order that
follows where the nets lie in memory. The flips are greedy, so the order decides which cells flip. The tree stage
creates about 2,900 nets (50,059 to 52,946 on the release's layout) among commands that run on four threads, and where
they lie differs from build to build. The placement stage runs the same command after a design repair alone, and its
database has repeated in every build, which may be luck.

The tree and placement stages now call ``mirror_instances`` (``flow/mirror.tcl``), which applies the same rule with
nets of equal length in the database's order (a stable sort on the length). On the database before mirroring it
flipped 23,396 cells and took the wire length from 3,784,167.6 to 3,743,811.4 um, within the tool's spread (3,743,810.1
to 3,743,813.2 um), and gave the same database in two runs. It takes 23 s where the tool took about 1 s.

The limits round's repair session, whose detailed route had given different databases on run 28's input in an earlier
version of the round, was run twice more with eight threads on run 31's ECO route while the three tree stages ran.
Both gave run 31's ``final.odb`` to the byte (``b08f926b31``), and every traced command agreed. The difference seen
before was not found again. The GDS stage wrote the time of writing into the library and cell records, so two streams
of one layout differed. ``flow/gds.py`` and ``flow/fill.py`` now write without time stamps.

Buffer removal
--------------

The repair round's ``repair_timing`` stopped with ``GRT-0013`` on run 24's database when buffer removal was on. It
removed ``fanout29022``, kept its input net ``net8400`` and dropped the output net ``net29021``:

.. code-block:: text

   [ERROR GRT-0013] Net net8400 is not present in FastRouteCore structures when trying to merge with net net29021

The session reads a detailed-routed database and routes no net globally, so the global router holds only the nets
that the repair itself has rerouted. The dropped net had been rerouted after ``repair_design`` changed its pins, and
the kept one had not, which the router's merge does not allow. Whether it happens depends on the data: on run 31's
route the same session removed 10 buffers without the fault. Taking the wires off every signal net and routing them
all globally before the repair avoided the fault on run 24's database. On run 31's ``route.odb``, at 6.430 ns with the
global route's parasitics, buffer removal gained little:

.. list-table:: Repair round on run 31's route, slow corner, 6.430 ns, global-route estimate
   :header-rows: 1

   * - Case
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Cell area (um2)
     - Buffers removed / added
   * - flow as built, without removal (run 31)
     - -0.257
     - -1.073
     - 9
     - 965,173.7
     - 0 / 42
   * - flow as built, with removal
     - -0.212
     - -0.594
     - 7
     - 964,948.7
     - 10 / 42
   * - full global route first, without removal
     - -0.192
     - -0.774
     - 10
     - 964,948.7
     - 0 / 38
   * - full global route first, with removal
     - -0.169
     - -0.451
     - 4
     - 964,812.6
     - 3 / 40

Within each pair, buffer removal gains 0.02 to 0.05 ns of WNS, 0.3 to 0.5 ns of TNS and 136 to 225 um2 (0.02% of the
area). In the slow functional ECO round it removed no buffer and gave run 31's result. The flow keeps
``-skip_buffer_removal`` in the repair and ECO rounds, since the gain is below the build-to-build spread that this
release removes and the full global route would change every net's guides. The cases were not routed in detail.

Closing gate
------------

The ECO stage now ends with ``flow/eco_gate.tcl``: twelve sessions, one for each corner (slow, typical, fast), mode
(``func``, ``shift``) and grade period (7.518 and 6.430 ns), each with one corner loaded. Each judges setup, hold, slew,
capacitance and fan-out (antenna diodes not counted, as the sign-off counts), the typical corner the clock-pin slew
(0.150 ns) and the slow corner the nets in pieces, from the limits rounds' extraction at the sign-off's scale. A miss
stops the stage with up to ten pins or paths named, and ``final.odb`` is removed, so the GDS stage cannot start. The
twelve sessions take about a minute at four at a time.

On run 31's ``final.odb`` every figure equals the sign-off's to the rounding (setup 0.200 ns at 7.518 ns and 0.058 ns at
6.430 ns, hold 0.054 ns, clock-pin slew 0.104 ns against the sign-off's 0.1037 ns). ``make final-gate-selftest`` runs
it on the repair round's database, which must stop it. The stage itself was run on run 31's repair round database put
in place of the ECO route: the limits rounds ran, and the gate stopped the stage and removed ``final.odb``:

.. code-block:: text

   setup at final, slow corner, func, 6.43 ns: u_core/u_read/u_xbar/column_q[170]$_DFF_PN0_/D (-0.729 ns), ...
   hold at final, slow corner, shift, 7.518 ns: u_core/u_read/u_xbar/g_slot[31].lane_q[1]$_DFF_PN0_/SCD (-0.174 ns), ...
   make: *** [flow/backend.mk:130: .../final.odb] Error 1

The gate does not judge what the sign-off judges beyond these limits: pulse width, the port skew and clock checks, the
output pads' board side, the buffer rule at switching ports, the constraint checks, and its own extraction.

Port B's lead window
--------------------

``make clock-report`` now judges port B's bank clock lead against a window of its own at each grade's period, derived
in the plan (section Fast grade) from run 31's and run 30's routed port B paths, and runs at both grades in ``make
signoff``. The self-test case ``clock_port_b_end_raised`` raises the slow lower end to 1.24 ns and was rejected on run
31's tree database with port B pins named; with the port B check taken out in a trial copy, the case stopped without
its finding.

Two builds of the final commit
------------------------------

Run 32 built ``9d36078`` to the GDS with ``FLOW_TRACE=1`` (the mirroring and time stamp fix and ``REVISION`` 0x0031,
without the closing gate). Its tree stage and two more tree stages run from its placement gave one database, equal at
every traced command. Its slow functional ECO round left the east receive write address at -0.484 ns: a
``sg13g2_nand4_1``, which has no larger size, drove 116 fF with 2.07 ns of slew, and the repair's rebuffering failed on
the path (``RSZ-0075``). The build reached the GDS with -0.621 ns at 6.430 ns in its limits round's check, which the
closing gate would have stopped. The slow functional round now puts a ``sg13g2_buf_8`` beside such a gate and repairs
again. The ECO stage of the final flow run on run 32's repair round database gave +0.195 ns at 6.430 ns (``spi_miso``),
and the gate passed.

Runs 33 and 34 are ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record FLOW_TRACE=1`` of ``8481633`` in two
new clones with empty ``build/`` folders, started side by side at 16:27 on one machine (15 cores, AMD EPYC, 47 GiB).
Later commits change documents and records only. Four sign-offs side by side do not fit in memory, so run 34's
``make`` was stopped as its sign-off started (18:05), and the same command was given again in its clone once run 33's
sign-offs had ended. It found every stage built and ran the two sign-offs and the own checks alone.

Every stage database and the GDS of the two builds are equal to the byte, and so are they to the databases of run 32
up to the repair round and to the ECO stage run on run 32's repair round (``final.odb`` ``17028521047c``). The 147
traced commands of the 21 sessions agree one by one (``make trace-compare``). The hand-off views are equal too, but
for the date line of each SPEF file.

.. code-block:: text

   synth.v           6c69a4e1d6d708cdbeb909de1cccd9d331eb8b1f0cf1f2a8b7e9d015284baeea
   floorplan.odb     6612e71772b8d3e973903a263c834b8210a43982b962bfa6ab9a7f19def645a4
   pdn.odb           64bd103c29c0eb1d74eb9445c2fe14c6247e6c5f30374a95ca715e360280ed77
   place_global.odb  c451fe2bc0508a2fd8b6064ad10dd39e347a2d634d9a734ae785e8f291d5ac9d
   spares.odb        9e1799c2c7f69611a67cc54349ad054013f8cbe7b04e834fdeb476cdbe107d44
   scan.odb          710bd6050c7a6c0fe6b20f38c8569c4851014240258880ecd5350ff2d5dee1ed
   place.odb         4edf1b46a7422ff271f1911b5871efc6fe37dd9479f036d4565409075aa8da66
   cts.odb           0fade914ee62fd722ac835bfa53e4203e49481ce8b3ffb3b3d49c679b44be7f8
   global_route.odb  d9c95f94b3b77d54779fa2359d2fd56437a990edefb13c645f13a2d61828e420
   route.odb         e36d55870c318892ceb0df6dd842bd689041f5a70c8d0a14cf1056bea4e11909
   route_repair.odb  53e384775ccbefed04ea0152967318db499627ded5b190b856075cd3d936d10a
   eco_route.odb     c27eee09b8b60e9237510cf4abd1dd72fb5f78a4f5d3bc9a25d7cf5da818bbdd
   final.odb         17028521047cf1a51ea2587bad5fa489d98f9e13150485f5359d082cb435960e
   final.gds         e966dd090cfbbf92967ecad7f24ecb62f6b0bf5739588942566d75867af4f97c

.. list-table:: Stage times (min)
   :header-rows: 1

   * - Stage
     - Run 31, alone
     - Run 33, beside run 34, traced
   * - synthesis to placement
     - 3.1
     - 7.1
   * - tree
     - 5.1
     - 8.5
   * - global route
     - 8.6
     - 16.4
   * - detailed route
     - 13.1
     - 15.4
   * - repair round
     - 17.7
     - 18.4
   * - ECO rounds and their route
     - 13.2
     - 17.6
   * - limits round (and gate in run 33)
     - 4.9
     - 8.6
   * - GDS
     - 5.2
     - 3.5
   * - flow in all
     - 70.9
     - 95.5

The project's own mirroring takes about 23 s in each of the two stages where the tool took about 1 s, and the closing
gate 1 min 12 s (twelve sessions, four at a time, beside the other build). The rest of the difference comes from
the two builds and the CI run sharing the machine, and from the traced databases (9.0 GB a build). No command was
moved to one thread.

Sign-off of release 3.1
-----------------------

Run 33's sign-offs gave SIGNOFF OPEN at both grades on the allowed rows alone:

.. code-block:: text

   SIGNOFF OPEN lena_adm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN lena_adm_155 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, routing; not applicable: ...
   OPEN  routing      5 of 6 items passed
           fail top_layer: 71 nets above Metal5: clk on TopMetal2 at 1297.000 2485.000 um, fsync on TopMetal2 ...

The ``top_layer`` item, a ``tool:`` row, was tried again with sign-off 1.6d and still counts the ports on TopMetal2
over the bond pads. The fast grade's other open rows are the three locked runs whose cases hold at 7.518 ns alone
(``ais_loc``, ``commit_switch``, ``idle``) and the gate-level, coverage and mutant checks that need every locked run.

.. list-table:: Release 3.1 (run 33) against release 3.0 (run 31)
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 33
   * - setup at 7.518 ns
     - +0.200 ns (recovery, ``spi_cs_n``)
     - +0.195 ns (``spi_miso``)
   * - setup at 6.430 ns
     - +0.058 ns (``lof_q``, east receive)
     - +0.195 ns (``spi_miso``)
   * - hold, fast corner
     - +0.054 ns
     - +0.058 ns
   * - power, standard and fast grade
     - 106.87 and 111.62 mW
     - 106.54 and 111.23 mW
   * - IR drop
     - 0.46 and 0.53%
     - 0.44 and 0.50%
   * - insertion delay, slow corner
     - 3.477 ns
     - 3.357 ns
   * - bank clock lead, slow and fast
     - 0.817 to 1.266, 0.359 to 0.523 ns
     - 0.804 to 1.211, 0.345 to 0.504 ns
   * - idle power
     - 11.58 and 11.65%
     - 11.50 and 11.57%
   * - placed cells, cell area
     - 54,682, 968,966 um2
     - 54,411, 965,558 um2

``make reports`` at both grades read the core clock's worst setup at +1.350 ns at 7.518 ns and +0.262 ns at 6.430 ns
(against +0.058 ns in run 31), and full-load power on the workload's activity at 114.32 and 119.30 mW, idle 4.78 and
5.38 mW. Every own check passed at both grades: reset-x, read latency (5 cycles on all nine banks), range-assert (45 runs),
die rule (2,586 um in the 2,594 um outline), idle power, signal layers, fill rules, scan shift (24 chains), clock
report at both grades (port B within 0.70 to 1.70 ns at 6.430 ns and -0.35 to 2.80 ns at 7.518 ns), spare check
(91.1% reach) and the ``REVISION`` ties (bit 0 from its high tie). ``make pad-list`` and ``make bonding`` rewrote
``doc/pads.rst`` and ``doc/bonding.png`` unchanged (87 wires, none crossing, longest 2.494 mm). ``runs/signoff.csv``
holds run 33's rows, and the layout picture is of run 34's database, which equals run 33's.

Run 34's sign-offs (19:08 to 20:17, alone on the machine but for run 33's reports) gave the same verdicts, and all
130 and 120 figures of the two grades equal run 33's but the simulators' run time (``rtl_simulation_s``). The rows
that it wrote to ``runs/signoff.csv`` equal run 33's. Its own checks then passed with run 33's figures (idle power
11.50 and 11.57%, bank lead 0.804 to 1.211 ns slow, spare reach 91.1%, all 24 chains shifted), and the command ended
with exit status 0 at 20:19.

What failed or went unchecked
-----------------------------

- The routing check's ``tool:`` row stays open, so neither grade is signed off.
- A first pair of builds of ``339e15b`` was stopped at global route, because the range bench still expected
  ``REVISION`` 0x0030 (the CI run of that commit failed coverage and mutants on it).
- The earlier difference in the limits round's detailed route (run 28's record) was not reproduced, so its cause is
  unknown. It may come back with another input.
- The placement stage still repeated before its fix by luck alone, as far as these runs show.
- Buffer removal was measured at global route only, not through detailed route and extraction.
- The closing gate does not judge pulse width, the port skew and clock checks, the output pads' board side, the buffer
  rule at switching ports or the constraint checks, and it trusts the flow's own extraction.
- The stop of run 34's ``make`` between its flow and its sign-off is not part of the command as written.
