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
