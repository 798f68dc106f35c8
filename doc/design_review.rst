Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan, and later cases were added from a second reading of the plan. Each finding below was worked through as a concrete
case, and the plan and the interface specification were corrected. The last column names the bench run
(``test=...``), timing check or run record that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - East fiber cut. Under line AIS every line overhead and SPE byte is 0xFF, and the BIP-8 of 801 such bytes is 0xFF,
       equal to the received B2, so the B2 count stays zero. With ``rxe_clk`` stopped there is no frame and no count at
       all. SF is never raised and the ring never switches.
     - serious
     - SF is also declared on line AIS (K2 bits 6 to 8 = 111), on LOF (frame pulse missing or misplaced twice in a row)
       and on LOC (receive FIFO empty for 48 core cycles).
     - ``test=ais_loc``
   * - R2
     - West port leaves soft reset (or SLIP, or clock loss) with a lead of 128 columns. Reads between its release and
       the first position it writes fetch columns of other positions with H1/H2 out of place, sent under freshly
       computed B2.
     - serious
     - A recovering port's slots carry AIS-P until the read side reads the first position written after recovery.
       SLIP ends only after a frame inside the window. LOC and realignment start the same recovery.
     - ``test=port_reset``
   * - R3
     - SPI read with data straight after the address. The request needs two ``clk`` synchronizer stages and the reply two
       ``spi_sclk`` edges, so the first two data bits are stale.
     - serious
     - Mode 0 with one dummy byte between address and read data, and the data loaded at a fixed bit count.
     - ``test=spi``
   * - R4
     - First SPI access after ``rst_n`` rises with ``spi_sclk`` idle. A two-stage reset synchronizer on ``spi_sclk``
       eats the first two bit edges, so the frame is decoded two bits short.
     - serious
     - The SPI shift logic is held in asynchronous reset by ``spi_cs_n`` high or ``rst_n`` low and released 25 ns before
       the first rising edge, timed as recovery. Only the held command waits for the synchronizer.
     - ``test=spi``, recovery check in sign-off timing of run 10 (+0.561 ns, slow corner)
   * - R5
     - Host rewrites a page over several SPI frames while SF makes the APS engine commit that page at the next frame
       boundary. The crossbar uses half-old, half-new codes for frames.
     - serious
     - The host writes staging copies and ``COMMIT``. The transfer happens at the read of position 0 together with the
       APS commit, so every change reaches all 36 slots in the same frame.
     - ``test=commit_switch``
   * - R6
     - First synthesis with four pages gives more cells than planned, and the nearest-size rule picks two pages. A
       ring switch on the second side then has no map.
     - serious
     - ``PAGE_MAP`` maps each APS state to a page and ``N_PAGES`` is at least 4, set between 4 and 8 nearest to the
       planned size.
     - first synthesis run record, ``test=both_sides``
   * - R7
     - The east, west and south edges have 24 pads each, exactly 24 x 80 um between corners. Supply pads break the
       kit's rules where they abut another pad, so a 2,560 um die fails DRC.
     - serious
     - The pad-limited side includes an I/O filler beside each supply pad and is fixed from a DRC-clean trial ring.
     - ``make ring-drc`` (run 2: no violation in the ring), and the sign-off's DRC of the chip in run 10 (no marker in any rule set)
   * - R8
     - A receive frame 130 column-times behind ``fsync``, which the first plan said was carried, is written two columns
       after its read. A frame 130 ahead leads the read by 258 columns, past 256 entries.
     - minor
     - The window is derived from the addressing rule and the latencies: leads from -124 to +129 column-times are
       carried.
     - ``test=slip_window``
   * - R9
     - Bank power pins run on Metal4 across each bank's short side. On the east and west banks they run east-west, so a
       Metal5 stripe over them blocks every east-west Metal5 track.
     - minor
     - North and south banks are crossed by horizontal Metal5 stripes, east and west banks by vertical TopMetal1 straps.
     - global route of run 10: no overflow, Metal5 8.1% used
   * - R10
     - The core tree trunk feeds eight root gates and a free branch, nine loads against a fan-out limit of 8, and the
       kit's scan clock gate drives only 0.3 pF.
     - minor
     - A split at the trunk end and a buffer after each gate. Insertion recounted at 2.86 ns with derate.
     - ``make clock-report`` on run 10: 2.785 ns at most, slow corner
   * - R11
     - ``spi_miso`` through a 16 mA pad into 10 pF takes 6.50 ns with derate and uncertainty against 7 ns, and every
       output pad's Liberty capacitance limit lies below the board load.
     - minor
     - 30 mA pad on ``spi_miso``, 16 mA on the transmit pins, pad pins listed under ``[[timing.macro_pin]]``.
     - sign-off timing of run 10: ``spi_miso`` +0.397 ns at the slow corner, transmit pins +1.073 ns at worst (``make reports``)
   * - S1
     - A write's last rising edge flips the handshake toggle, and the host raises ``spi_cs_n`` 25 ns later. If
       ``spi_cs_n`` reset the toggle and the held fields, the core would use cleared fields and see a second access.
     - serious
     - The toggle and the held command, address and data are reset only by ``rst_n`` through the SPI reset
       synchronizer, and ``spi_cs_n`` resets only the bit counter and shift register.
     - ``test=spi``
   * - S2
     - On a standby card the read side is stopped, so a commit waiting for a frame boundary never completes and the
       card cannot be configured before its transmitters are released.
     - serious
     - While the read side is stopped a commit is transferred at once.
     - ``test=commit``
   * - S3
     - A receive port whose root gate closes after LOC cannot see its clock return, because the FIFO's write-pointer
       synchronizer is behind the same gate.
     - serious
     - The write-pointer synchronizer and empty detection run on the free-running clock and open the gate.
     - ``test=idle``
   * - S4
     - The host writes page 0 to staging, commits, and writes page 1's codes before the boundary. Page 0 receives page
       1's codes or a mixture.
     - serious
     - ``COMMIT`` bit 8 shows a pending commit. While it is set, writes to staging and to ``COMMIT`` are ignored and set
       ``EVENT`` bit 15.
     - ``test=commit``
   * - S5
     - A standby card has its transmit ports in soft reset, but their ``ref_clk`` sides (about 300 flops each) stay
       clocked. The first estimate of idle standard-cell power on the placed netlist gave 19.6% of full load against
       the 15% limit.
     - serious
     - Each transmit port gates its ``ref_clk`` side with a scan clock gate opened by its reset synchronizer's output.
     - ``make idle-power`` on run 10: 9.52%

Release 1.1
-----------

The change of release 1.1 (transmit ports that realign by themselves after a core clock stop) was reviewed before its
layout by a reviewer who had no part in it and had the interface specification, the plan and the change. Each version
of the change was worked through cycle by cycle and simulated: the transmit ports, the frame timing and the FIFOs of
the RTL with a model of the read side and the core clock stopped for gaps of 130 ns to 250 us at many phases, against a
checker that was seen to fail on mutants of the port. The first version compared the parity of a column's position;
the second numbered the requests modulo 4; the third added the loss of alignment; a fourth, with the position beside
the number, was not taken because its patch was three times larger; the fifth, which release 1.1 carries, numbers the
requests modulo 16, and the last takes the head's tag into a register of the ``ref_clk`` side for timing, with the
same behaviour in every run of the review bench. The last column names the case of ``test=clock_stop_long`` (stops S1
to S18 in the verification chapter), another bench run, or the review's own simulation where the bench cannot reach
the case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A port released but not yet sending, ``TX_OFFSET`` 2 and an ``fsync`` restart: the first version dropped the
       column of position 0 that came in time at an old-timing strobe of even position, and the port started one
       frame late in 12 of 26 phases.
     - serious
     - Requests are numbered, and a column of position 0 that comes early is kept until its number is due.
     - review simulation, 26 phases; ``test=commit_switch`` of release 1.2's bench, 26 phases, on releases 1.1 and 1.2
   * - E2
     - A stop of 150 ns just before an ``fsync`` restart with old and new positions of equal parity: a column of
       another place in the frame went out as if in place, and ``TX_EVENT`` was not set.
     - serious
     - Requests are numbered, and the strobes count the same numbers, which do not follow the positions at a restart.
     - review simulation, 372 runs; ``test=commit_switch`` of release 1.2's bench, one placement
   * - E3
     - After a gap the core can take the request toggle two or three times within its first edges, each time with the
       latest position, and skip the earlier ones. The specification's odd/even rule was wrong, a position could be
       read twice (two APS evaluations, two commit points), and an SPI command could be carried out twice.
     - moderate
     - The specification states the synchronizer rule (sections Core clock stops and SPI frame). Copies of a column
       carry the same number, so the second is dropped.
     - S12, S13, S14; the SPI part by S1, S3, S4, S11 and S17 of release 1.2's bench
   * - E4
     - A read under way when ``clk`` stops completes after the gap with its old column, which the first versions sent
       late or, once a number had come round, in a wrong place.
     - serious
     - A column whose number has passed is dropped. A port that misses fifteen columns in a row, when a number can
       have come round, is no longer aligned and waits for a frame start.
     - S1, S5, S8, S9, S10, S11
   * - E5
     - The table said that columns are missed over 135 ns, but nothing is missed below about 140 ns.
     - minor
     - Columns can be missed over 135 ns.
     - S2, S3
   * - E6
     - The change removed the release 1.0 assertion that a running port finds its column at every strobe, so a
       latency fault would be realigned without notice.
     - moderate
     - Every run but ``test=clock_stop_long`` ends with a read of ``TX_EVENT`` that must return 0.
     - the other eleven runs
   * - E7
     - A ``TX_EVENT`` set and a host clear on the same edge were not specified.
     - minor
     - The set wins, as for ``EVENT`` (section Accesses that meet).
     - S8, S14
   * - E8
     - A soft reset of a transmit port at the first or second ``clk`` edge after a miss loses its report.
     - minor
     - Stated in the specification; a bit already set stays set.
     - S15, S6
   * - E9
     - Two bursts of misses within one stop flipped the report toggle twice, so the core saw no change and
       ``TX_EVENT`` stayed 0 after five columns of 0x00.
     - serious
     - The report is a request and acknowledge pair with a pending bit, so every burst is reported once ``clk`` runs.
     - S14
   * - E10
     - A stale column taken as early held the head of the FIFO, and four columns behind it filled the FIFO, so a
       column was written while full.
     - serious
     - A port that is not aligned drops early columns other than that of position 0; numbers are four bits wide.
     - S9, S10, S14 under the FIFO's write-while-full assertion
   * - E11
     - After a column cut short by a restart, a column-time without its column sent the cut column's last bytes.
     - minor
     - A column-time without its column sends 0x00 from its byte 0.
     - review simulation, 372 runs with a 12-byte checker; ``test=commit_switch`` of release 1.2's bench
   * - E12
     - The specification allowed the latest position to be read twice; three reads were seen.
     - minor
     - Up to three reads.
     - S13
   * - E13
     - With numbers modulo 4, a stop of 262 ns or more could give three misses and the loss of alignment, and then up
       to a frame of 0x00.
     - serious
     - Numbers modulo 16 and the loss of alignment at the fifteenth miss: no loss below 2.1 us in the review bench.
     - S9, S10, S17 (stay aligned), S18 (loses alignment)
   * - E14
     - Two stops close together, each under 1.5 us, can together lose alignment.
     - minor
     - Stops less than 36 ``ref_clk`` cycles apart count as one gap.
     - S14, review simulation
   * - E15
     - The frame start of realignment was stated as the first whose column of position 0 was requested after ``clk``
       returned, which is wrong both ways.
     - minor
     - The first frame start after ``clk`` returns whose column of position 0 is read, or the second.
     - S5, S11, S18
   * - E16
     - A stop within about one column-time of a multiple of eight frames can send the column of position 0 of a read
       under way, with the data of that earlier frame; the window seen was a few ns wider than one column-time.
     - minor
     - Stated as within two column-times.
     - review simulation, 120 runs (not in the bench)

Release 1.2
-----------

The change of release 1.2 (register ``REVISION`` at 0x70 to 0x7F, made from release 1.1's spare cells in metal alone)
was reviewed by a reviewer who had no part in it and had the interface specification, the plan, the change and the
routed databases of both releases. Each case was worked through on the RTL with a bench of the SPI interface and a
model of the core's handshake, on the routed netlist by an exhaustive comparison of the transmit register's input logic
with the RTL (1,048,576 cases, no difference), and on the extracted views at the slow and fast corners. The review
found the register's reset value and its read in the first frame after ``rst_n`` as specified, no spare register in
use (so no clock leaf, reset or scan change), the 1,336 unused spares unchanged with their inputs tied, no antenna
violation (the worst rewired net at 29% of its limit), and no cell, fill or base-layer shape changed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``test=spi`` read 0x0002 at 0x7F on release 1.2 where its case, made by a model that took 0x7F as unmapped,
       expects 0x0000, and no run read 0x70, so the bench checked neither the new register nor its absence in release
       1.1.
     - moderate
     - The model marks each answered read of 0x70 to 0x7F, and the bench compares it with ``EXPECT_REVISION``. The
       runs read ``REVISION`` at reset, after a write to it, during a clock stop and in the release identification.
     - all twelve runs on both releases; with revision 2 expected on release 1.1, ``test=spi`` fails 5 reads and
       ``test=clock_stop_long`` 1
   * - M2
     - The decode adds loads to ``request_address[4]`` and to the netlist's inverter on ``request_address[5]``. The
       command's crossing into the core (bound 7.518 ns) falls from +0.242 ns to +0.158 ns at the slow corner, the
       worst bounded crossing of the chip, and neither the rewire stage nor the route stage's slack table, which
       leaves bounded crossings out, shows it.
     - moderate
     - Kept, since the crossing still meets its bound with the flow's Liberty and with the sign-off's. Release 1.2's
       run record gives the bounded crossings before and after at each corner. A rewire stage that times each net
       that gains an input is not written.
     - ``make reports`` on releases 1.1 and 1.2, sign-off ``slack``
   * - M3
     - The reach to a spare's data net was taken to the net's nearest cell, which is the load gate that the spare
       goes before. Bit 1's mux lies 154.6 um from the inverter that drives it once that gate is cut away, while the
       report gave 149.9 um as the farthest link.
     - minor
     - The rewire report lists every link after the rewiring, with its distance to the driver, and marks the one
       over the reach. The link is kept on its timing (+5.734 ns or more at the slow corner). With the reach taken to
       the driver no choice of spares holds the change (floorplan document, section Spares used by release 1.2).
     - rewire report, ``make reports``
   * - M4
     - A read of 0x0000 means both an older release and a read that the core did not answer. A release 1.2 chip read
       with ``clk`` stopped came out of the identification as release 1.0, and a stop after step 3's write could leave
       ``TX_IRQ_MASK`` at 0x0004 on a chip taken for release 1.0.
     - minor
     - The sequence begins with a read of ``ID`` that must return 0xAD12 and ends with reads of ``TX_IRQ_MASK`` as
       0x0000 and of ``ID``, with ``clk`` running, and is repeated otherwise (section Release identification).
     - review simulation; ``test=commit`` runs the identification with ``clk`` running
   * - M5
     - A later metal-only release could not change the value with the rewire stage, which stops on a database that
       has the register, no document gave the pins to move, the bits differ in sense, and the value was written in
       the RTL and in the flow settings with nothing to keep them equal.
     - minor
     - The floorplan document lists each bit's tie pin, its level for 0 and 1 and the tie nets of its cluster. The
       rewire stage stops when the settings' value differs from the patched RTL's (seen to stop with 3 against 2). A
       stage that moves only the tie pins is left to the release that needs it.
     - floorplan document, rewire stage

Release 2.0
-----------

Release 2.0 was reviewed by a reviewer who had no part in it, with the requirements, the plan and the changes: the
``REVISION`` layout, the clock gates below the root gates, the standard-cell Liberty revision, the fixed outline, and
the work then in progress on the clock tree stage, the spare cells and the shared antenna procedure. The reviewer ran
the bench on the RTL (20 of 20 items), the sign-off's own timing scripts of run 16 on release 1.0's routed database with
each Liberty revision, clock arrival queries on the first release 2.0 tree and the spare stage on the release 2.0
netlist, and read the rest. Each gate enable was found equal to the load enable that it replaces, the gates cannot
glitch, and scan shift and capture through two gates in series work. The identification sequence tells the four
releases apart.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The floorplan stage's ``repair_tie_fanout`` replaced the four kept ``REVISION`` ties by ties named after their
       loads and not held, so no tie of the register could be found by name, and every bit was low with no high tie
       near it.
     - major
     - Each bit has a kept tie of either value (``adm_revision_tie``), held dont_touch through the tie repair and
       freed for the power grid's global_connect, the unloaded one placed beside the loaded one, so a metal change
       flips a bit with one connection. ``make revision-ties`` lists both cells of each bit and stops unless exactly
       one of the two drives.
     - ``make revision-ties`` on run 18's placed database
   * - N2
     - The clock tree's root balancing counted only each transmit branch's direct sinks, so registers behind the
       entry gates and the transmit ports' ``ref_clk`` gates arrived up to 0.55 ns (entries) and 1.9 ns
       (``u_cg_ref``) after their free-running neighbours. Before repair hold TNS was -164 ns on ``clk`` and -49 ns on
       ``ref_clk``, repair added 1,553 hold buffers against 630 in release 1.0, and insertion reached 3.317 ns of the
       3.5 ns limit.
     - major
     - The clock tree stage brings each unit gate's registers within 0.06 ns of the free-running registers of its
       parent tree, by moving a late gate up the tree, delaying the free-running subtree where the gate is already at
       the top, or delaying an early gate. Hold TNS before repair fell to -4.8 ns on ``clk``, 878 hold buffers, and
       insertion to 3.174 ns (placement estimates).
     - the stage's gate table, ``make clock-report``, sign-off ``slack`` (run 18)
   * - N3
     - The spare stage gave a cluster's flops the clock of most of the nearest registers, which in a transmit port
       could be a FIFO entry's gated clock or the B2 bytes' clock, opened once in 80 cycles or once a frame. Two
       transmit ports then had no spare flop on their core-side clock.
     - moderate
     - A spare flop's clock is followed up through every gate that opens only on its registers' load (entry, B2 and
       parity gates) to that gate's input.
     - ``make spare-check`` lists the spare flops by clock driver
   * - N4
     - The spare cells (about 1,900 cells, 30,000 um2) come after global placement, so neither the floorplan nor the
       die rule counts them. Counted in the starting utilization they would ask for a die of about 2,601 um, over the
       2,594 um outline.
     - moderate
     - The plan states that spares do not count in the starting utilization (section Sizing) and gives the real
       starting figure with them.
     - plan, ``make die-rule``
   * - N5
     - The bank clock lead was to be measured against the branch's mean, and one window was to serve both ports,
       though only port B's read path needs the lead. Port A's data input hold at the fast corner, the chip's worst hold
       endpoint in release 1.0 (+0.037 ns with revision 0.1.4), had come with a lead of only 0.22 to 0.27 ns there.
     - moderate
     - The stage holds every bank pin to 0.60 to 1.00 ns at the slow corner (1.25 ns from run 19, after run 18's
       routed lead of 1.00 to 1.11 ns; clock plan) and 0.20 to 0.55 ns at the fast one, and hold at the banks' pins
       is judged by the sign-off at every corner. Separate windows for the two ports are not set.
     - stage bank table, ``make clock-report``, sign-off ``slack`` (run 18)
   * - N6
     - The Liberty change to revision 0.1.4 costs release 1.0's database 0.111 ns of setup at the slow corner, 0.017 ns
       of hold at the fast corner and 0.025 ns at the slow one, and about 0.6 mW, so the locked power goal, release
       1.0's 117.42 mW measured with revision 0.1.3 on release 1.0's own bench, compares unlike figures: release 1.0
       itself reads 117.97 mW with revision 0.1.4.
     - moderate
     - Release 2.0 is judged against the goal as locked. The run record gives release 1.0's figures with both
       revisions and with both benches.
     - run 18 record
   * - N7
     - The field [7:4] named a base-layer revision, which codes the second base layers as 2, so it is a major release
       number with 0 read as 1. A driver written for release 1.2 reads 0x0020 as a minor number of 32.
     - minor
     - The fields are named major and minor release number, and the integration notes say that such a driver treats
       release 2.0 as a later release with release 1.2's host rules, which is correct. The locked bench checks the
       value and not the fields.
     - interface specification, section Release identification
   * - N8
     - The outline's 2,594 um was typed in the flow settings and in the die rule check.
     - minor
     - The check takes the outline from the specification's die area goal, so a wrong setting fails it.
     - ``make die-rule``
   * - N9
     - The shared rerouting procedure adds guides to new nets that global routing left without one, which the base
       flow's repair round did not do before.
     - minor
     - Kept, because no such net occurs on run 16's databases (the base flow's repair round and ECO chain rebuilt
       those databases equal to the byte). In runs 18, 19 and 22 it guided none (the repair round's and the ECO
       rounds' route logs hold no such line).
     - route logs of runs 18, 19 and 22

Release 3.0
-----------

Release 3.0 (the fast grade of 155.52 MHz on release 2.0's die, and the core clock range) was reviewed by a reviewer
who had no part in it, with the requirements, the plan and the changes: the grade's configuration and SDC period, the
flow's period and the banks' lead target, the repair round without buffer removal, the ECO rounds' capacitance-only
scaling, ``REVISION`` 0x0030, the range cases and their extra bench, and the specification's and integration notes'
new text. The reviewer read the files and compared the synthesized netlists of a 6.430 ns and a 7.518 ns build and
the range cases at 7.518 ns with the locked ones, and ran no flow or sign-off. The capacitance-only scaling was found
to match the sign-off's corners.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan said the fix was the flow's target "from synthesis on", but the ABC script takes no delay target, and
       the netlists of a 6.430 ns and a 7.518 ns build are equal to the byte.
     - major
     - The plan says that synthesis maps for area and that closure comes from placement and the repairs. The netlist
       and its area are release 2.0's, so the die rule is unchanged.
     - plan, section Fast grade; ``make die-rule``; run 26's record
   * - P2
     - The specification gives the function from 6.430 to 7.600 ns, while the streams are carried up to 12.858 ns;
       at the slow end the clock-stop table and the receive FIFO's fill do not hold as written, and the range bench
       has 5 of 12 runs at 12.8 ns.
     - major
     - The specification states the function's range and the slowest period separately, and says that the clock-stop
       tolerances and the FIFO's fill are not given above 7.6 ns. Periods between 7.6 ns and 12.858 ns stay open.
     - interface specification, section Core clock; open list
   * - P3
     - 14 pairs of run and period have no case, among them ``test=idle`` at 6.430 ns and ``test=commit_switch`` at
       7.518 ns, and they were not listed as open; the fast grade's ``idle`` row called the chip correct.
     - major
     - The pairs are one open row (``clock-range``), and the ``idle`` row says that its traced run follows the
       specification and that no case at 6.430 ns exists.
     - ``signoff/pending``
   * - P4
     - The range starts at exactly 6.430 ns, where every ``ref_clk`` edge meets a falling ``clk`` edge, and a fast
       oscillator runs a little shorter; 6.432 ns turns the phase one way only, and a ``clk`` taken from the timing
       module holds one phase.
     - moderate
     - The specification and integration notes say that the oscillator's tolerance lies within the timing
       uncertainty and that a fixed phase is allowed. The range bench adds 6.428 ns, whose phase turns the other way,
       with 11 runs that pass on the RTL. ``test=idle`` has no case there, as at 6.430 and 6.432 ns. The bench has no
       control of the phase between ``clk`` and ``ref_clk``, so no case holds a fixed phase other than the one that
       6.430 ns gives.
     - integration notes, section Core clock grades; verification, section Core clock range; extra bench of
       ``signoff/lena_adm.toml``; open list
   * - P5
     - The stage's lead window keeps its release 2.0 ends, so a routed lead of 0.60 ns, which would fail the read
       path at 6.430 ns, passes ``make clock-report``; the plan gave two figures for the SRAM's clock-to-output.
     - moderate
     - The plan says why the stage's window stays (the stage judges the lead as built). After runs 29 and 30 went
       over its upper end at the add banks' port A (1.262 to 1.295 ns), port A, which only writes, has its own upper
       end of 1.60 ns in ``make clock-report`` at the slow corner, from its write paths' setup (self-test case
       ``clock_port_a_end_lowered``). Port B has its own window at each grade, from its read path, setup into the bank
       and hold at the fast corner on run 31's routed layout: 0.70 to 1.70 ns slow at 6.430 ns, -0.35 to 2.80 ns slow
       at 7.518 ns and 0.25 to 1.70 ns fast at both. ``make clock-report`` runs at each grade's period and fails at a
       period without a window (self-test case ``clock_port_b_end_raised``). The ends rest on runs 30 and 31 alone.
       Hold into port A needed a fast lead of at least 0.339 ns on run 31 (``u_bank_e2``), above the common fast
       lower end of 0.20 ns, which the report therefore does not hold; the sign-off's hold judges it.
     - plan, section Fast grade; ``make clock-report`` at both grades and its self-test on run 31's databases;
       sign-off ``slack`` of ``lena_adm_155``
   * - P6
     - The budget table had no row for the root gate enables, the worst class on release 2.0's layout at 6.430 ns,
       and the only closure figure was from nominal extraction.
     - moderate
     - A row for the root gate enables; the classes at 6.430 ns before and after come from the sign-off's parasitics.
     - plan, section Fast grade; ``make path-classes GRADE=155``; runs 24 to 26
   * - P7
     - Loss of clock after 48 cycles is 309 ns at the fast grade, exactly two column-times, and the 135 ns stop bound
       does not hold up to 7.6 ns.
     - moderate
     - The specification gives the loss-of-clock time at both grades and the stop bound as a function of the period
       above 7.518 ns. The count of 48 cycles is unchanged, since the function is not changed.
     - interface specification, sections Alignment and Core clock stops
   * - P8
     - ``make reports`` called the idle-power simulation without a period and timed the standard grade at the flow's
       6.430 ns without saying so.
     - moderate
     - ``make reports`` and ``make reports GRADE=155`` pass each grade's period and write apart. Sessions outside the
       flow stages that read no grade still take the flow's period, as the views do.
     - ``make reports`` of both grades on run 26's database
   * - P9
     - Nothing said how a card or a die is graded, and both grades read the same ``ID`` and ``REVISION``.
     - moderate
     - Every die is signed off at both grades, so there is no binning; a card's grade is the clock it feeds, which
       its driver knows.
     - integration notes, section Core clock grades
   * - P10
     - The fast grade's gate-level, coverage and mutant checks are open as a whole, and no check evaluates the RTL's
       assertions.
     - moderate
     - ``make range-assert`` runs the bench with assertions on at the locked runs and the range cases around the fast
       grade. The fast grade's sign-off runs the locked runs on the synthesis and final netlists at 6.430 ns (run
       30: 18 of 24 items pass; the six that fail are ``ais_loc``, ``commit_switch`` and ``idle`` on each netlist, for
       the causes in their pending rows). The extra bench's range cases run on the RTL only.
     - ``make range-assert``; sign-off ``gatesim`` of the fast grade (run 30); open list
   * - P11
     - The extra bench's 106 runs were not timed in CI, and its 11 runs at 7.518 ns repeat the locked cases.
     - minor
     - The runs at 7.518 ns are left out (95 runs); the mutant check with them took 15 min with four jobs beside two
       flows.
     - ``make ci``
   * - P12
     - The two recorded sign-offs wrote one file in turn on a five-minute stagger, and the row check passed on old
       rows.
     - minor
     - ``make signoff`` empties the file before a recorded run and then looks for both names.
     - ``make signoff SIGNOFF_ARGS=--record``
   * - P13
     - The integration notes and README described release 2.0 and one SDC pair, and ``design_155.json`` repeats
       ``design.json`` apart from the core clock.
     - minor
     - Both grades in the notes, the hand-off table and the README. The two design descriptions are kept by hand, and
       ``make design-pair`` (in ``make ci``) fails if they differ beyond the core clock's period and target.
     - integration notes; README; ``make design-pair`` and its self-test
   * - P14
     - Records cited in the plan were missing, the repair round's workaround had no record, the plan counted three
       locked runs failing off 7.518 ns where four do, and the range files at 7.518 ns were said to equal all twelve
       locked cases.
     - minor
     - Runs 24 to 26 are recorded, the counts are corrected. What the repair round loses without buffer removal was
       not measured, because with it the round stops.
     - records of runs 24 to 26

The limits round and the root gate enable buffers of release 3.0's fourth attempt at the fast grade (commit
``1b19e53``) were reviewed in the same way, by a reviewer who had no part in them, from the change, the flow files it
calls and the trial's databases and parasitics. The reviewer ran no flow or sign-off. Findings P15, P17, P22 and P25
were fixed in ``e30d371`` before run 29 started.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P15
     - The finder of nets in pieces returned names with SPEF's escapes, and the repair session looked them up in the
       database as written, so a split bus or hierarchical net would have stopped the stage with no ``final.odb``.
     - major
     - The finder drops the escapes, and a name that the database lacks is looked up through STA. The self-test's
       case is an escaped bus name.
     - ``make spef-split-selftest``; trial on run 26's layout
   * - P16
     - A resized cell's clock, scan and reset nets are routed again with its output, and the round times nothing
       afterwards, so a changed leaf latency or a faster scan flop on a hold path shows first at the sign-off.
     - major
     - The check session gives the worst setup at the flow's period. Hold after the round is judged by the sign-off
       alone.
     - sign-off ``slack`` of both grades (run 29); open list
   * - P17
     - The buffer split is not judged by the round (its new nets have no parasitics), and a held driver (a pad or
       gate enable buffer) went to a split when sizing failed.
     - moderate
     - Held cells and nets, and clock nets, are reported and left. The split's nets are judged by the check session
       at the sign-off's scale.
     - stress trial with capacitance scaled 1.6 (``ref_clk`` and a forwarded clock left)
   * - P18
     - The clock guard and the split path of the committed script had not been run.
     - moderate
     - The stress trial was repeated with the committed script.
     - stress trial on attempt 3's layout
   * - P19
     - The check session cannot stop the stage, and it judges the functional mode at the slow corner only, without
       fan-out.
     - moderate
     - A closing gate (``flow/eco_gate.tcl``) now ends the ECO stage after its rounds. It judges setup, hold, slew,
       capacitance and fan-out in both modes at the slow, typical and fast corners and at both grades' periods, the
       clock-pin slew at the typical corner and the nets in pieces, from the limits rounds' extraction at the
       sign-off's scale. A miss stops the stage with the pins or paths named, and ``final.odb`` is removed, so no such
       build reaches the GDS stage. On run 31's final database its figures equal the sign-off's to the rounding.
     - ``make final-gate-selftest`` on run 31's repair round; the stage stopped on that database
   * - P20
     - The round's margin (capacitance scaled 1.05) is about as large as the change that the second route makes on
       the nets it routes again (-3.7% to +8% on the trial).
     - moderate
     - Kept, since the drivers found were sized to a limit twice as high. A second pass was not added.
     - check session; sign-off ``electrical``
   * - P21
     - Routing a net in pieces again may give the same split.
     - minor
     - Kept. The check session reports any net still in pieces, and the sign-off's parasitics check judges it.
     - check session; sign-off ``parasitics``
   * - P22
     - Root gates that share an enable would get two buffers in a chain.
     - minor
     - One buffer a net. No root gate of the design shares its enable.
     - ECO round report
   * - P23
     - The round's detailed route is not repeatable: two runs on one input gave another wire order on a few nets, so
       layouts after it can no longer be compared to the byte.
     - minor
     - With nothing to change, the ECO route's database is kept. The cause was not sought.
     - open list
   * - P24
     - The rows of the own checks ``idle-power`` and ``clock-report`` were removed from the open list before either
       had run on a layout of the round.
     - minor
     - Run 29's own checks decide; a failing check's row comes back with its figure.
     - run 29
   * - P25
     - The self-test had no escaped name and no file cut short (which passed with no net found), and nothing tests the
       Tcl side of the round.
     - minor
     - Both cases are in the self-test. The Tcl side is covered by the trials alone.
     - ``make spef-split-selftest``; open list
