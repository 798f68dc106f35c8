Lena-ADM verification
=====================

The chip is verified at its pins by one self-checking testbench, ``tb/lena_adm_tb.sv``, against a reference model of
the specification, ``model/adm_model.py``. For each run the model generates the stimulus and the expected bytes at every
transmit pin, the expected interrupts and the expected SPI answers into ``tests/cases/NAME.hex`` (``make_cases.py``
writes them, and ``--check`` compares them with the files in the repository). The bench drives the stimulus, compares
every transmit byte, frame pulse and SPI answer, and ends with ``BENCH PASS`` or ``BENCH FAIL``. All runs together take
about 40 s.

The bench in ``tb/`` is that of release 1.2, and it judges release 4.0 unchanged. The testbench, the model, the case
generator and the twelve case files are held equal to a locked copy, which the sign-off's lock check compares. The
design descriptions set the define ``EXPECT_REVISION`` to 16'h0040, the value that release 4.0 answers at
``REVISION``, in place of release 1.2's 16'h0002. The bench takes a nonzero ``REVISION`` read as the release and
compares it with the define, so it checks the value alone; the two fields of the register are not decoded by any run.
The runs are made at the period of the configuration's core clock: 7.518 ns in ``signoff/lena_adm.toml`` and 6.430 ns
in ``signoff/lena_adm_155.toml``. The standard grade's configuration has an extra bench that repeats the runs across
the core clock range (section Core clock range). The benches of releases 1.0 and 1.1, and how the release 1.2 bench came about, are described with those
releases (commit ``b5f2f5f``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - full cross-connect at line rate over five frames, carried rate and slips (``FIGURE`` lines), then from frame
       6 map pages, B2 error counts and the error window
   * - ``test=kbytes``
     - K-byte reception, APS requests and switching, and the moment a ``TX_OFFSET`` write applies
   * - ``test=sfsd``
     - signal fail and signal degrade thresholds, set and clear, with missing frame syncs
   * - ``test=ais_loc``
     - AIS-L, loss of clock and recovery, and the interrupt mask
   * - ``test=port_reset``
     - soft resets of each receive and transmit port, the release edge of each transmitter, and a chip reset; then
       a west port released 1.6 column-times before a frame start, and 24 short core clock stops in one frame
   * - ``test=spi``
     - SPI frames, register access rules, lost requests, frames cut short, test mode, and ``REVISION`` at 0x70 and
       0x7F against 0x6F and the addresses that share its low bits
   * - ``test=commit_switch``
     - commit of a new page during a switch, a frame-sync restart that empties a transmit FIFO, then with
       ``TX_OFFSET`` 2 a restart in each of 26 frames with a port released in the frame before (E1), a stop of
       150 ns before a restart (E2), and a column cut short by a restart (E11)
   * - ``test=both_sides``
     - ring switch on both sides
   * - ``test=slip_window``
     - receive phases at both edges of the slip window, LOF and AIS-P
   * - ``test=commit``
     - the release identification as the first SPI frames after ``rst_n``, commit rules while transmit ports are in
       reset, and pending commits
   * - ``test=idle``
     - stopped receive clocks, restart and recovery, SPI requests while the core clock is stopped, and a core clock
       stop that fills every receive FIFO
   * - ``test=clock_stop_long``
     - core clock stops of 135 ns to a whole frame with every transmit port running, the realignment of the
       transmit ports, ``TX_EVENT`` and ``TX_IRQ_MASK``, and SPI commands given during stops (E3)

Every run other than ``test=clock_stop_long`` ends with a read of ``TX_EVENT``, which must return 0, so a transmit
port that misses a column without a clock stop fails the run. The sign-off's design check allows twelve runs, so the
page checks that had a run of their own follow the workload in ``test=workload``, with the same writes, reads and
line errors five frames later.

Core clock range
----------------

The locked cases are computed for ``clk`` at 7.518 ns. A case that stops ``clk``, or places an SPI frame or a receive
line stop against the cycles of ``clk``, holds at that period and at the one phase that it gives at each ``ref_clk``
edge. At 6.430 ns the locked runs ``test=ais_loc``, ``test=commit_switch`` and ``test=idle`` fail, and other periods
fail ``test=idle`` and ``test=clock_stop_long``, each because of its case and not of the chip (run 24's record gives
the causes). They stay listed as open items of the fast grade's configuration, with its gate-level, coverage and mutant
checks, which need every run to pass. The extra bench is therefore part of the standard grade's configuration, whose
coverage and mutant checks run it.

The standard grade's configuration has an extra bench that runs the locked bench again with cases that
``tests/make_range_cases.py`` computes from the same model and run descriptions, with the model's ``clk`` period set
to that of the run (``tests/cases/range/RUN_PERIOD.hex``, selected by ``+test=range/RUN_PERIOD`` and run with
``+period_ns``). At 7.518 ns the generator's files equal eleven of the locked ones word for word, and are not run
again. It writes none for ``test=commit_switch`` there, since that case holds at 7.518 ns only at the phase of the
locked run.

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Why
   * - 6.428
     - fast grade 311 ppm fast, whose phase against ``ref_clk`` turns once in 21 us, the other way from 6.432 ns
   * - 6.430
     - fast grade, 155.52 MHz; every ``ref_clk`` edge meets a falling edge of ``clk``, so one phase is seen
   * - 6.432
     - fast grade 311 ppm slow, whose phase against ``ref_clk`` turns once in 21 us
   * - 6.500, 7.300
     - other phases of ``clk`` at every stop and SPI frame
   * - 6.800, 7.000, 7.450, 7.600
     - periods at which locked cases fail
   * - 7.518
     - standard grade
   * - 12.800
     - near the slowest period that carries the three streams (12.858 ns with 100 ppm)

Beside the model's four corners, which move every chip latency together, the generator tries loss of clock early
against the other latencies late and the reverse, because loss of clock counts ``clk`` cycles while the reads around
it follow ``ref_clk``. Where a stimulus falls within 0.1 ns of a ``clk`` edge, or the corners disagree, it moves that
stop, SPI frame or line stop by one ``ref_clk`` edge (a line stop by 3 to 18 edges) and computes the case again, and
the file names each move. Of the 132 pairs of run and period, 106 at periods other than 7.518 ns are in the bench and
pass on the RTL, and 11 at 7.518 ns are the locked runs. The other 15 have no case, because the model gives no single
expected result there, and they are not verified:

.. list-table::
   :header-rows: 1

   * - Run
     - Periods (ns)
     - Reason
   * - ``test=idle``
     - 6.428, 6.430, 6.432
     - its stops meet ``clk`` edges at or near a 2:1 ratio, and one-edge moves do not clear 0.1 ns
   * - ``test=port_reset``
     - 6.430
     - the model took more than 300 s
   * - ``test=commit_switch``
     - 7.0, 7.518, 7.6
     - loss of clock and the reads around it still overlap after 12 moves
   * - ``test=clock_stop_long``
     - 6.8
     - the model's own corners differ at its first stop
   * - every run but ``workload``, ``kbytes``, ``sfsd``, ``slip_window`` and ``spi``
     - 12.8
     - stops lose bytes that the model does not follow, or its corners differ

The bench starts ``clk`` at time zero and ``ref_clk`` half a reference period later, and no plusarg moves either, so
the cases at 6.430 ns hold the one phase in which each ``ref_clk`` edge meets a falling edge of ``clk``. A ``clk``
taken from the timing module at another fixed phase has no case. Within a run only a case's timed stops and its
``ref_clk`` hold move one clock against the other, and the generator adds neither for that.

The sign-off builds the bench without Verilator's ``--assert``, yet Verilator 5.046 evaluates the RTL's concurrent
assertions all the same: with the sign-off's own build command, the receive write assertion of release 3.1 stops the
run ``test=clock_stop_write`` of the port bench (section Timing corner cases). The RTL's assertions, ``a_read_latency``
among them, therefore count in the sign-off's runs too, and the five-cycle read is also checked through the
transmitted bytes. The streams were also carried
at 12.85 and 12.86 ns (a sweep of the locked runs outside the sign-off), and not at 12.9 ns, where the workload carried
7.34 Mbit/s.

``make range-assert`` builds the locked bench as the sign-off does, with Verilator's ``--assert`` added, and runs the
twelve locked runs at 7.518 ns and the 33 range cases at 6.430, 6.432 and 6.500 ns. A run passes when its last bench
line is ``BENCH PASS`` and no assertion or ``$error`` has failed, and a run that takes more than 120 s fails. The
concurrent assertions of ``adm_read``, ``adm_tx_port``, ``adm_rx_write``, ``adm_frame`` and ``adm_aps_monitor`` are
evaluated at both grades in this check alone, because the RTL checks under Icarus cut them out. The SRAM is the kit's
behavioural model, while the pads, the clock gate and the tie cells are functional models in
``tests/verilator_cells.sv``, since Verilator cannot simulate the kit's models of those cells. Its selftest makes
``column_valid`` one edge early, which ``a_read_latency`` must reject.

Resets
------

Each reset of the interface specification (section Resets) is applied alone while all three ports carry traffic, and
the first transfer after it follows within a few column-times. For the core that transfer is the first SPI frame after
``rst_n`` rises, which cannot start earlier because ``spi_cs_n`` must be high while ``rst_n`` rises. For a receive port
it is the next frame pulse, and for a transmit port the next frame start. Around each change of a transmit port's
reset the bench checks no pin from one ``ref_clk`` edge before the earliest time that the specification allows for the
change to three edges after the latest, and it checks every pin outside that window.

.. list-table::
   :header-rows: 1

   * - Reset
     - Run
     - What the run checks
   * - ``rst_n``
     - ``test=port_reset``
     - ``rst_n`` falls at column 730 of system frame 5 and rises 5 ns after the second ``ref_clk`` edge before system
       frame 6, so the frame timing restarts in phase with ``fsync``, whose pulse of frame 6 is left out. Every
       transmit pin and forwarded clock is held low during the reset and runs again after ``R``. A read during the
       reset returns 0x0000. The first SPI frame starts 10 ns after ``rst_n`` rises and reads ``ID``, and 17
       registers then read their reset values with ``irq_n`` high. A page that maps six slots to the west port is
       committed next, and those slots carry west data from position 0 of transmit frame 6, which shows that the west
       port aligned on its frame pulse 13 line-clock cycles after ``rst_n`` rose. Every other slot of frame 6 carries
       AIS-P, and B2 and the K-bytes are 0x00. Frame 7 carries all three receive ports on a full page.
   * - ``PORT_RESET`` receive bits
     - ``test=port_reset``
     - The east, west and add ports are reset at column 300 of frames 2, 3 and 4, and the write that releases each
       ends 1.15 (east) or 2.15 (west, add) column-times before its next frame pulse. ``PORT_RESET`` and ``STATUS``
       are read after each write. The port's slots carry AIS-P while it is in reset and recovering, and it aligns on
       that pulse and carries data from the first position it writes, column by column. The accepted K-bytes are read
       again once the filter has refilled.
   * - ``PORT_RESET`` transmit bits
     - ``test=port_reset``
     - Each transmit port is reset in mid-frame and released 3 to 4.5 column-times before a frame start. Data, frame
       pulse and forwarded clock are held low during the reset, the forwarded clock runs again after ``R``, and the
       first frame is sent whole with B2 of 0x00.
   * - ``spi_cs_n``
     - ``test=spi``
     - A write cut after 20 bits, and a read cut after 27 bits while its data shift out, are each followed 50 ns
       later by a frame that is decoded from its first bit. ``spi_miso`` is low 10 ns after every rise of
       ``spi_cs_n`` and during every write frame. A write whose last falling edge is cut short takes effect once.

Test mode
---------

``test=spi`` ends with ``test_mode`` high and ``scan_en`` low, where every reset follows ``rst_n`` with no
synchronizer. ``spi_cs_n`` then no longer resets the SPI shift logic, so each SPI frame follows an ``rst_n`` pulse of
its own. Four pulses check the following:

- While ``rst_n`` is low, every forwarded clock and frame pulse is low, ``spi_miso`` is low and ``irq_n`` is high.
- Every forwarded clock runs from the falling ``ref_clk`` edge after the second rising edge after ``rst_n`` rises,
  one edge earlier than a release through the synchronizers could start it.
- With the line clocks stopped, each transmit port sends its first frame pulse at the 1,534th to 1,539th ``ref_clk``
  edge after ``rst_n`` rises, and ``STATUS`` reads 0x0111 (LOC on all three receive ports).
- With the line clocks running, ``STATUS`` reads 0x0000 1 us after ``rst_n`` rises.
- A write of 0x0077 to ``PORT_RESET`` leaves every forwarded clock running, and the next ``rst_n`` pulse clears the
  register.

Together these show every clock domain leaving reset with ``rst_n``. The register reads cover the core and SPI
domains, the frame pulses cover the ``ref_clk`` domain and both sides of each transmit FIFO, and the two ``STATUS``
reads cover the core and line sides of each receive port. The transmit data pins are scan outputs in test mode and are
not checked.

Core clock stops
----------------

``test=idle`` stops ``clk`` five times, as the interface specification allows (section Core clock stops). The first
three come while all transmit ports are in reset, with the line clocks stopped, and the last two with every line clock
and transmit port running.

.. list-table::
   :header-rows: 1

   * - Stop
     - What the run checks
   * - 30 column-times from column 610 of system frame 1
     - A read whose request falls into the stop returns 0x0000, and so does the next read, whose 8th edge also falls
       into it. The two requests cancel, and a read after the stop returns ``ID``.
   * - 15 column-times from column 662
     - One write of 0x0055 to ``SD_SET`` is made in the stop, and a read after it returns 0x0055.
   * - 22 column-times from column 690
     - Writes of 0x00AA to ``SD_SET`` and 0x0033 to ``SD_CLEAR`` are made in the stop. They cancel, and reads after
       the transmit ports are released return 0x0055 and 0x0002.
   * - 9 ``ref_clk`` cycles from byte 8 of column 449 of system frame 3, a gap of 120.3 ns between rising edges of
       ``clk``
     - Every receive port loses 5 bytes at stream position 470 (east and add) or 490 (west), the east port in two
       runs around one kept byte. Every transmit byte is checked, so each slot from those positions to the next frame
       pulse carries the byte 4 or 5 places further on, then AIS-P from the realignment until the port recovers, then
       the right data again in the next transmit frame. ``STATUS`` reads 0x0000 after the stop and after the
       realignment, ``EVENT`` shows only the APS state change of the restored ring, and ``B2_COUNT`` of every port
       reads 0 after the first checked frame. One byte more or fewer lost moves a whole run of slot bytes.
   * - 4 ``ref_clk`` cycles from byte 1 of column 200 of system frame 4, a gap of 8 ``clk`` cycles (60.1 ns)
     - No byte is lost, so every slot carries its data through the stop and ``STATUS`` still reads 0x0000.

The model computes the lost bytes of each port from the edges of ``ref_clk``, the line clocks and ``clk`` by the
rule of the receive FIFO, and takes a case only if moving every line clock by 0.3 ns either way loses the same bytes.
``test=clock_stop_long`` stops ``clk`` nineteen times with every transmit port running, APS off and a full page
committed, and with the receive lines running except where given. APS is off because the frames that lose bytes count
B2 errors and the whole-frame stop gives LOF. The bench holds back the rising edge of ``clk`` so that each gap between
rising edges is exact, and ``clk`` then runs with the new phase. Each stop has a name, which the table of review
findings below cites.

.. list-table::
   :header-rows: 1

   * - Name
     - Stop
     - What the run checks
   * - S1
     - 203 ns (27 cycles) from byte 9 of column 450 of system frame 1
     - The read of that column is taken just before the stop and reaches the transmit FIFOs after its byte 0, so
       each port sends 0x00 in its column-time and drops the column. ``TX_EVENT`` reads 0x0007.
   * - S2
     - 136 ns from byte 3 of column 450 of system frame 2
     - No column request is late, so no bit is set. Every receive port loses 6 bytes and realigns.
   * - S3
     - 135 ns from byte 7 of column 450 of system frame 3
     - Every transmit byte is checked through the stop, and ``TX_EVENT`` reads 0 with ``irq_n`` high.
   * - S4
     - 1 us from byte 5 of column 760 of system frame 4
     - Six requests are lost, so the read side jumps and every receive port recovers, then realigns at its next frame
       pulse. Each transmit port misses six columns and stays aligned, so every column from 36 ``ref_clk`` cycles
       after ``clk`` returns is checked against the model. ``TX_EVENT`` reads 0x0007 with ``irq_n`` low under
       ``TX_IRQ_MASK`` 0x0005 and high once the mask is cleared. A write of 0x0002 clears the west bit alone.
   * - S5
     - 125 us from byte 9 of column 740 of system frame 5
     - A whole frame, across a transmit frame start. The 810 lost requests leave ``P_rd`` and ``A_rd`` paired, so
       there is no jump. The read caught in the pipeline comes back with a stale number and is dropped. Every port
       loses its alignment at the fifteenth miss and sends 0x00 until the frame start after the stop. The APS
       evaluation and the commit of that frame are skipped. A read and a W1C write of ``TX_EVENT`` made in the stop
       cancel, so the bits read 0x0007 afterwards with ``irq_n`` low under mask 0x0002.
   * - S6
     - 3.0 us (1.1 us and 253 cycles) from byte 2 of column 760 of system frame 7, with the drop port in reset
     - Twenty requests fall into the stop and the last is read in time, so every column missed falls into the stop
       as well and the report must not cancel itself. ``TX_EVENT`` reads 0x0003. The east and west ports lose their
       alignment. The east port is put in reset 189 ns to 321 ns after ``clk`` returns, after its bit is set, and
       the bit stays set. Both ports are released at column 0 of system frame 8.
   * - S7
     - 203 ns from byte 9 of column 126 of system frame 8, with the receive lines stopped
     - The column of position 0 reaches the FIFOs after the frame start. The west port, not yet aligned again
       since S6, sends 0x00 and waits a further frame, and sets no bit because it has sent no column in its place
       since its last report. The east and drop ports, released but not yet sending, start a frame later with B2
       of 0x00. ``TX_EVENT`` reads 0.
   * - S8
     - 1 us from byte 9 of column 760 of system frame 10
     - The read of column 760 is in the pipeline when ``clk`` stops and reaches the FIFOs six column-times late.
       It must not be sent. A W1C of 0x0007 made in the stop meets the report at one edge, and ``TX_EVENT`` reads
       0x0007 because the set wins.
   * - S9, S10, S11
     - 617 ns and 771 ns from byte 9 of column 760 of system frames 11 and 12, and 3 us from byte 9 of column 740
       of system frame 13
     - A read in the pipeline comes back 3, 4 and 19 column-times late, so its number is stale and it is dropped.
       The ports miss five columns in S9 and S10 and stay aligned, and they lose their alignment in S11 and send
       0x00 until the next frame start. ``TX_EVENT`` reads 0x0007 after each.
   * - S12, S13
     - 150 ns from byte 6 of column 450 and 299 ns from byte 7 of column 736 of system frame 14, with the receive
       lines stopped
     - The latest position is read twice, then three times. The first copy is sent in its place and the others are
       dropped, and the columns skipped are sent as 0x00. ``TX_EVENT`` reads 0x0007 after each.
   * - S14
     - 150 ns from byte 6 of column 758 of system frame 15, then 600 ns from 17 ``ref_clk`` edges later
     - The first stop reads position 633 twice and misses 632, the port sends 633 in its place, and the second
       stop misses 634. A W1C of 0x0007 made in the second stop clears the first report, and the second report
       sets every bit again. The FIFOs must not be written while full.
   * - S15
     - 1 us from byte 5 of column 760 of system frame 16
     - A soft reset of the west port is written in the stop and takes effect in the first ``clk`` cycles after
       it, so the west report can be lost. ``TX_EVENT`` is read with the west bit masked and the others set. West
       is released at column 100 of system frame 17 and starts at the next frame start.
   * - S16
     - 1 us from byte 4 of column 760 of system frame 18
     - ``rst_n`` falls 142 ns after ``clk`` returns and rises 5 ns after the second ``ref_clk`` edge before system
       frame 19, whose fsync pulse is left out. Every transmit pin is held low in the reset, frame 19 carries AIS-P
       with B2 of 0x00, and ``TX_EVENT`` and ``TX_IRQ_MASK`` read 0 with ``irq_n`` high.
   * - S17
     - 2,120 ns (282 cycles) from byte 9 of column 745 of system frame 9
     - Every port misses fourteen columns in a row and stays aligned, so every column from 36 ``ref_clk`` cycles
       after ``clk`` returns is checked against the model. ``TX_EVENT`` reads 0x0007.
   * - S18
     - 2,135 ns (284 cycles) from byte 9 of column 745 of system frame 17
     - The fifteenth miss leaves every port unaligned, and each sends 0x00 up to the next frame start, where it
       is aligned again. ``TX_EVENT`` reads 0x0007.

From each stop to the later of the column whose byte 0 is at the pins 36 ``ref_clk`` cycles after the first rising
edge of ``clk`` after it and the frame start where every port that lost its alignment is aligned again, the bench
accepts for each column-time its own column or 0x00 in all 12 bytes, and it takes the B2 of the next frame from the
bytes sent. B2 bytes and every frame pulse are checked exactly there as well, and every column after that window is
checked against the model, so every slot is checked from the second frame start after ``clk`` returns at the latest. A
port that loses its alignment must send 0x00 in every column from its fifteenth miss up to that frame start.

The model follows each column request through the request synchronizer edge by edge, so a request can be lost, read
late, read in time, or read up to three times with the latest position and number. A read in the pipeline when ``clk``
stops completes after the gap. Each running transmit port is then followed strobe by strobe. It sends its column when
the column came in time and the port is aligned, or at a frame start of position 0, and otherwise misses it. The first
miss after a column sent in its place sets the port's bit, a few ``clk`` cycles after the miss or after ``clk``
returns, and the fifteenth miss in a row leaves the port unaligned until a frame start whose column of position 0 came
in time. A position read again is a further read-side jump for the receive ports, and the model refuses a repeated
read of position 0, or of position 684 with APS on. The model does not time the receive writes drained from the
receive FIFOs after a stop, so with the lines running such a write can fall on the other side of a repeated read than
in the chip, which moves the end of AIS-P by one column. S12 and S13 therefore stop the receive lines, and S14 runs
them in a phase where the model and the chip agree. A receive port that loses more than two column-times of bytes is
taken to write nothing until its next frame pulse, and the model refuses the case unless that pulse comes before the
first column that the port writes after the stop is read.

Timing corner cases
-------------------

Two extra benches of the standard grade's configuration judge, at the pins, cases in which two events meet within a
few cycles: ``tb/lena_adm_aps_tb.sv`` for the APS engine and ``tb/lena_adm_port_tb.sv`` for the ports. They generate
their own stimulus and expected values from the rules of the specification, with no case file, and each run fails on
release 3.1's RTL and passes on release 4.0's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checked
   * - ``test=node_change``
     - node 1 of a ring of 8, idle; ``NODE`` 0x0037 written with its 24th ``spi_sclk`` edge at each of 20 ``clk``
       cycles from 3 before the request of position 684 to 16 after it, and 0x0071 again before the next evaluation
     - ``K_TX_EAST``, ``K_TX_WEST`` and the K1 and K2 sent on both lines in the frame of that evaluation are all of the
       old ``NODE`` (0x02/0x10 east, 0x08/0x10 west) or all of the new (0x07/0x70 on both sides)
   * - ``test=window_end``
     - ``WINDOW`` 1, ``SD_SET`` 8, ``SF_SET`` 40, both clears 0, B2 inverted in all 12 STS-1s in every other frame on
       both lines; ``SIDE_STATUS`` read at each checked frame, the read's address 2 ns later each time, from 36 to
       82 ns after the last B2 byte, which must cross the change
     - each side reads SD and SF alike (0x0000 or 0x000C west, 0x0000 or 0x0003 east)
   * - ``test=window_evaluation``
     - node 3, ring map 1, 3, 5, 7, ``WTR`` 0, the same errors on the east line, whose frame slips, its B2 check moved
       one ``clk`` cycle at a time across the evaluation
     - no frame sends SD-R; every frame is idle (0x05/0x30 east, 0x01/0x30 west) or switched east on SF (0xB5/0x32,
       0xB5/0x3A)
   * - ``test=clock_stop_write``
     - ``clk`` at 7.0 ns, the three lines at one phase, 97.5 column-times behind the system frame (a lead of 28);
       ``clk`` held low from 9 ns after the request of position 399 for 4.000 us, so that position 425
       is read at three consecutive edges and each port's write of position 427 meets the third
     - no write and read of one bank address in a cycle (the RTL's assertions), 0x00 from position 399 to the next
       frame start, then every byte, K1, K2 and B2 of whole frames, ``TX_EVENT`` and ``STATUS``
   * - ``test=restart_pair``
     - a ``TX_OFFSET`` change applied at a free-running system frame start and an ``fsync`` edge 5 to 23 edges later;
       then both restarts from ``fsync``, for 128 to 2, 2 to 128, 128 to 3 and 3 to 128 and every spacing from 4 to
       24 edges; receive data that names each column's position
     - every frame pulse over byte 0 of position 0 of the timing in force, every column-time with its own column or
       0x00 where the specification allows it
   * - ``test=reset_entry``
     - ``rst_n`` falling at 26 phases of a ``ref_clk`` cycle, 0.5 ns apart and at least 0.18 ns from its edges, then
       26 writes of a ``PORT_RESET`` transmit bit whose core edges fall across the cycle
     - every edge of each forwarded clock against ``ref_clk``, every high phase 6.43 ns long, and after ``rst_n`` falls
       the high phase of that cycle and then no rising edge

The lead of 28 in ``test=clock_stop_write`` is the one at which a write and the third read meet; one byte earlier or
later the case does not arise. In ``test=window_evaluation`` the west line is clean, because with SF on the west an
evaluation at the window's end and one just before it give the same state, which the pins cannot tell apart.

``make extra-gatesim`` runs the six runs on the netlist of a laid-out database (``GATESIM_DB``, by default
``build/flow/final.odb``) under Verilator, without delays. Cell models come from the slow Liberty, the banks use the
kit's functional SRAM model, and pads and clock gates use ``tests/verilator_cells.sv``. Flops start from random values,
so that the reset must clear them. Icarus cannot compile either bench. ``make signoff`` runs the check on the final
database, and ``make extra-gatesim-selftest`` swaps the core sides of two east transmit data pads, which must fail a
run on its bench's verdict.

Review findings
---------------

The review of the core clock stop change raised the findings below. Each is either checked by a stop of
``test=clock_stop_long`` or another run, or out of the bench's reach for the reason given.

.. list-table::
   :header-rows: 1

   * - Finding
     - Checked by
   * - F1, idle port at an fsync restart with ``TX_OFFSET`` = 2
     - ``test=commit_switch`` of release 1.2's bench: frames 4 to 29 each restart with a step of 1 to 26
       ``ref_clk`` edges back, after a port (east, west and drop in turn) was released in the frame before
   * - F2, stop near an fsync restart
     - ``test=commit_switch``, frame 30: a stop of 150 ns just before a restart of 24 edges, old and new positions
       of equal parity, ``TX_EVENT`` 0x0007 with ``irq_n``
   * - F3 and N5, a request taken two or three times
     - S12, S13 and S14
   * - F4 and N1, a read in the pipeline across a long stop
     - S1, S5, S8, S9, S10 and S11
   * - F5, gaps of 135 and 136 ns
     - S2 and S3
   * - F6, no miss without a stop
     - the read of ``TX_EVENT`` that ends every other run
   * - F7, W1C and a set at one edge
     - S8 and S14
   * - F8, soft reset after a miss
     - S15 (report may be lost) and S6 (bit set before the reset stays set)
   * - N2, two stops close together
     - S14
   * - N3, write while full
     - S14, S9 and S10, under the FIFO's write assertion
   * - N4, restart and a stop
     - ``test=commit_switch``, frame 31: a restart of 5 edges cuts a column short and a stop of 250 ns then loses
       new positions 0 and 1, whose column-times must carry 0x00 in all 12 bytes
   * - N7, byte 0 of a column-time without its column
     - Every window above, which requires 0x00 in all 12 bytes of such a column-time. Without a restart the column
       register has shifted out the column before by the strobe, so the byte was 0x00 before the change as well and
       only a restart (N4) shows the difference, which frame 31 of ``test=commit_switch`` does

Corrections of the specification
--------------------------------

.. list-table::
   :header-rows: 1

   * - Section of the interface specification
     - It said
     - The chip does
     - Found by
   * - SPI frame
     - Requests made while the core clock is stopped are lost, and a lost write is not applied.
     - The core takes the request toggle as it finds it when ``clk`` returns. After an odd number of requests in a
       stop it carries out the last one, with its held command, address and data, and after an even number none.
     - A probe run with ``clk`` stopped as in ``test=idle``, in which a write of 0x0055 to ``SD_SET`` landed during
       the stop and reads 20 and 30 column-times later returned 0x0055. ``test=idle`` now checks both counts.
   * - Transmit port
     - The read side follows the new timing from the restart edge ``S``.
     - A read that the old timing requests at edge ``S`` itself is still made, and the requests follow the new timing
       from the next edge, so that column is read and no jump follows.
     - ``test=commit_switch`` of release 1.2's bench, at 2 of its 26 restart phases (steps of 6 and 18 edges), on
       releases 1.1 and 1.2 alike. The model took the literal reading and expected AIS-P for 108 positions of the
       next frame. The specification now states the chip's behaviour, which sends the data, and the model follows it.

The rule for a stop of more than 135 ns while transmit ports run rests on two probe runs of ``test=idle`` rather than
on a run of the bench, because the transmit FIFO's assertions fail in such a stop. With its last stop lengthened to
37 ``ref_clk`` cycles, which holds three column requests, and the assertions switched off, every transmit port sent
all of transmit frames 3 and 4 one column-time late. With 48 cycles, which hold four requests, only the frame of the
stop and the B2 bytes that follow from it differed from the model, which does not model lost requests.

Coverage and mutants
--------------------

In run 10, on the RTL as frozen (last changed in commit ``6ddb42c``) and with the runs above, the sign-off's coverage
check reaches 99.75% of lines (797 of 799) and 99.07% of branches (428 of 432) over all runs. Its mutant check catches
28 of 30 mutants drawn over all modules and all 20 in control logic. The inversion of ``test_rst_n`` in
``adm_reset_sync`` is among those caught, by the test-mode pulses of ``test=spi``, and the inversion of ``sync_q[0]``
in the west receive FIFO's read-pointer synchronizer, which moves full from 8 entries to 7 or 9, is caught by the core
clock stops of ``test=idle`` with the line clocks running. Two mutants survive, and neither can change a pin in
operation, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - ``adm_rx_frame``, ``in_fp`` stuck at 0 in ``in_fp || overhead`` (``byte_overhead_q``)
     - The term matters only for a frame-pulse byte counted at a non-overhead position, and that byte affects one B2
       parity lane. A B2 result reaches a pin only with a frame start that is not a restart, which follows a full count
       of positions 0 to 809 with the port aligned. All twelve lanes are reloaded at position 3 on the way, so the
       changed lane is overwritten before it is used.
   * - ``adm_rx_write``, ``!aligned`` stuck at 0 in ``!aligned || loc`` (``source_ais``)
     - An unaligned port is always also recovering with no first write pending, so AIS-P is forced already. This holds
       from reset, and ``aligned`` falls only on loss of clock, which starts a recovery in the same cycle.

The two redundant terms are left as written in the RTL, and the sign-off's equivalence proof of a mutant runs out of
time on them.

On release 1.1 (its patched copy and bench; runs 12 and 14 of the sign-off give the same figures), the coverage check reaches 99.77% of lines (860 of 862) and 99.14% of
branches (461 of 465), every new line and branch included: the four not reached are release 1.0's. The mutant check
catches 27 of 30 over all modules and 18 of 20 in control logic. In release 1.1 the mutant check leaves three further
survivors in the transmit path. They are weaknesses of the
bench, not of the design, and each needs a case that the model cannot yet give.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - ``adm_read``, bit 1 of a stage-3 ``enable_q`` stuck at 1
     - A released port that is not yet sending drops every column except that of position 0 at a frame start, and a
       port in reset holds its FIFO write side in reset, so the enable only saves FIFO writes.
   * - ``adm_gray_fifo`` of the west transmit port, ``wr_ptr_q[2]`` stuck at 0 when not writing
     - The read side then passes once more through slots it has read, and each holds a column whose number has
       passed, which the port drops. Only a false full or an old number come round to due could reach the pins, and
       no run brings the FIFO there. A stimulus at the pins that would has not been found.
   * - ``adm_tx_port``, ``head_tag_q[4]`` stuck at 0 in the drop of an early column by a port that is not aligned
     - An early column of position 0 needs an ``fsync`` restart whose new column 0 reaches the FIFO before the old
       timing's last strobe, with ``TX_OFFSET`` 2 and a port released in the frame before (review finding E1). The
       model allows one ``fsync`` step a run and refuses it in a run with long clock stops, so no run has it. At a
       ``TX_OFFSET`` restart the column comes one ``ref_clk`` cycle too late to be early.

Release 1.2's bench catches all three. On release 1.2's copy, in the sign-off's coverage and mutant checks at commit
``e3c9ed1``, coverage reaches 99.77% of lines and 99.14% of branches, and the mutant check catches 28 of 30 over all
modules and 20 of 20 in control logic, leaving only release 1.0's two redundant terms. The ``adm_read`` enable is caught
by a west port released 1.6 column-times before a frame start in ``test=port_reset``, which the mutant starts a frame
early. The west FIFO's write-pointer bit is caught by 24 clock stops of 3 ``ref_clk`` cycles in one frame of the same
run, which bring a write just after the strobe that empties the FIFO, so that the mutant's false full refuses it and
four columns go out as 0x00. ``head_tag_q[4]`` is caught by the E1 restarts of ``test=commit_switch``, where the mutant
starts ports a frame late in 11 of the 26 phases.

Release 2.0 is judged by release 1.2's bench unchanged. In runs 19 and 23 of the sign-off (commits ``9f4d835`` and
``9d00301``, the same RTL) coverage reaches 99.77% of lines (873 of 875) and 99.15% of branches (468 of 472), and the
mutant check catches 28 of 30 over all modules and 20 of 20 in control logic. The two survivors are release 1.0's
redundant terms above. The lines not reached are two of ``adm_regs`` (lines 382 and 383), and the branches those two and
two ``else`` arms of ``adm_aps_squelch``. No extra bench was added for release 2.0.
