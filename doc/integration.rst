Integration notes
=================

Lena-ADM sits on a line card between the east and west line framers, the add and drop tributary interface and the
card's timing module. Every line interface is a framed, descrambled STS-12 byte stream with its own forwarded clock,
and the host reaches the chip over SPI.

Board connections
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Source or load
     - Requirement
   * - ``clk``
     - local 133 MHz oscillator (standard grade), or the timing module's 155.52 MHz (fast grade)
     - any period from 6.430 ns to 7.600 ns, no phase or frequency relation to the other clocks needed
   * - ``ref_clk``
     - timing module, 77.76 MHz
     - frequency-locked to the line clocks in normal operation
   * - ``fsync``
     - timing module, 8 kHz
     - high for at least 40 ns, rising edge marks the system frame start
   * - ``rx?_clk``, ``rx?_data``, ``rx?_fp``
     - line framer or add bus
     - data and frame pulse change between 1.0 ns and 5.8 ns after a rising clock edge at the pins
   * - ``tx?_clk``, ``tx?_data``, ``tx?_fp``
     - line framer or drop bus, up to 8 pF
     - sample on the rising edge of ``tx?_clk``. Data are valid from 5.1 ns before to 1.0 ns after it.
   * - ``spi_*``
     - host, up to 20 MHz, mode 0
     - ``spi_miso`` into at most 10 pF
   * - ``irq_n``
     - host interrupt input, up to 10 pF
     - level, active low, push-pull
   * - ``scan_en``, ``test_mode``
     - tied low on the card
     - high only on the tester

Interface timing
----------------

Every budget below is given at the pins, against the clock at its own pin, and holds from the slow corner (1.08 V, 125
C) to the fast corner (1.32 V, -40 C). Timing constraints (sections Receive capture, Transmit forwarded clock and Host
interface) derive them. The chip's margin is the worst slack over the three corners in ``func`` that ``make reports``
and ``make reports GRADE=155`` give on release 4.0's routed chip of run 37, with 5% derate, the board loads and 0.25
ns setup and 0.05 ns hold uncertainty. Only the bounded paths of ``fsync``, ``rst_n`` and ``irq_n`` depend on the core
clock, so the other margins are the same at both grades. The reports and the sign-off read the same standard-cell
Liberty (revision 0.1.4) and an extraction whose capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast
one, and their worst figures agree (``spi_miso`` +0.259 ns at both grades, with the core clock at +1.400 ns at
7.518 ns and +0.312 ns at 6.430 ns).

.. list-table::
   :header-rows: 1

   * - Interface
     - The board must
     - Chip's margin, setup
     - Chip's margin, hold
   * - ``rx?_data``, ``rx?_fp``
     - change between 1.0 ns and 5.8 ns after the rising edge of their ``rx?_clk``
     - +5.982 (``rxa_data``, slow corner)
     - +0.470 (``rxa_data``, slow corner)
   * - ``tx?_data``, ``tx?_fp``
     - sample on the rising edge of ``tx?_clk`` with 5.1 ns setup and 1.0 ns hold, 8 pF at most
     - +0.943 (``txe_data``, slow corner)
     - +1.647 (``txd_data``, slow corner)
   * - ``spi_mosi``, ``spi_cs_n``
     - change at most 22 ns after the falling edge of ``spi_sclk``
     - +0.626 (``spi_cs_n``, recovery, slow corner)
     - +0.209 (``spi_cs_n``, removal, fast corner)
   * - ``spi_miso``
     - sample it on the rising edge of ``spi_sclk`` with at most 18 ns of setup, 10 pF at most
     - +0.259 (slow corner)
     - more than 20
   * - ``fsync``, ``rst_n``
     - no budget. Each passes a synchronizer, bounded to one core period (7.518 ns or 6.430 ns)
     - +1.982 at 7.518 ns, +0.894 at 6.430 ns (slow corner)
     - not timed
   * - ``irq_n``
     - read it as a level, 10 pF at most. Bounded to one core period from its register
     - +2.114 at 7.518 ns, +1.026 at 6.430 ns (slow corner)
     - not timed

Power-up and resets
-------------------

``rst_n`` asserts asynchronously, and each clock domain leaves reset through its own two-stage synchronizer on its own
clock. A domain whose clock is stopped therefore stays in reset until its clock runs, and no port accepts a transfer
while any part of the logic behind it is in reset. The interface specification (section Resets) gives the effect of
each reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect when applied alone
     - First transfer after it
   * - ``rst_n``
     - every register to its reset value, every map page to AIS-P in all slots, every transmit pin and forwarded
       clock low
     - an SPI frame from the first ``clk`` cycle after the core's synchronizer releases. ``spi_cs_n`` must be high
       while ``rst_n`` rises.
   * - ``PORT_RESET`` receive bit
     - the port's FIFO empties, its status and accepted K-bytes clear and its slots carry AIS-P
     - the port's next frame pulse, on which it aligns
   * - ``PORT_RESET`` transmit bit
     - the port's FIFO empties, its data, frame pulse and forwarded clock are held low
     - the first transmit frame whose byte 0 reaches the pins 19 ``ref_clk`` edges or more after release
   * - ``spi_cs_n`` high
     - the SPI bit counter and shift register
     - a new frame at once. A completed write still reaches the core.

Start-up
--------

1. Hold ``rst_n`` low until ``clk`` and ``ref_clk`` run. Each domain leaves reset on its own clock.
2. Read ``ID`` (0xAD12) to check the SPI link. The first frame after reset is accepted. Then tell the release by
   the accesses under Release identification below, since the host rules for a core clock stop differ.
3. Load the node ID, ring size, ring map and squelch table into staging and commit them.
4. Load each map page into staging and commit it. Wait for ``COMMIT`` bit 8 to clear between pages, because a write
   during a pending commit is ignored. With all transmit ports in reset a commit completes at once.
5. Set ``PAGE_MAP``, the SF/SD thresholds, the window and the wait-to-restore time.
6. Clear ``PORT_RESET``. Each transmit port starts at a frame start, and each receive port aligns to its frame pulse and
   carries AIS-P until its first written column is read.
7. Clear ``EVENT`` and ``TX_EVENT``, and set ``IRQ_MASK`` and ``TX_IRQ_MASK``.

A standby card keeps its transmit ports in reset with the receive clocks stopped. It can still be configured, and a
receive port restarts by itself when its clock returns.

Host rules
----------

The host runs SPI mode 0 at up to 20 MHz. A read frame carries one dummy byte between the address and the data, because
the request crosses into the core clock domain and the answer must be back by the 16th rising edge. A write takes
effect a few ``clk`` cycles after its 24th rising edge. While ``COMMIT`` bit 8 shows a pending commit, writes to
staging and to ``COMMIT`` are ignored and set ``EVENT`` bit 15, so the host waits for the bit to clear before it
writes the next page. A read returns 0x0000 if the core did not answer in time, for example while ``clk`` is stopped.
The interface specification (section SPI frame) gives the frames and the rules in full.

``clk`` may stop for any time. In release 1.1 a running transmit port that misses a column sends 0x00 in its place,
sets its bit in ``TX_EVENT`` (which can raise ``irq_n`` under ``TX_IRQ_MASK``) and realigns by itself within three
column-times after ``clk`` returns, so every frame from the second frame start after ``clk`` returns is whole. The host clears the bit by writing 1 to it. A stop of more than 60
ns with the line clocks running can also lose receive bytes, which the port then recovers from by realigning. The
interface specification (section Core clock stops) gives the details. Release 1.0 has no ``TX_EVENT``, and with it
``clk`` must not stop for more than 135 ns while any transmit port is out of reset, or the running transmitters stay
one column late until they are reset. The host of a release 1.0 chip therefore puts all three transmit ports in reset
before it stops ``clk``.

Core clock grades
-----------------

Releases 3.0, 3.1 and 4.0 are each one die for 133 MHz and for 155.52 MHz, so every part can take either clock and the
chip has no register that tells the grade. A card's grade is that of the clock it feeds to ``clk``, which its driver knows
from the card's design. The driver needs it where the specification gives times in ns: loss of clock is declared
after 48 empty ``clk`` cycles (361 ns at 133 MHz, 309 ns at 155.52 MHz), and a core clock stop of up to 8 cycles has
no effect (60.1 ns, 51.4 ns). A ``clk`` taken from the timing module at twice the reference holds a fixed phase
against ``ref_clk``, which the function allows, and an oscillator's tolerance of 100 ppm lies within the timing
uncertainty of the sign-off. Releases 1.0 to 2.0 are specified and signed off at 133 MHz alone.

Release identification
----------------------

``ID`` reads 0xAD12 in every release. The register ``REVISION`` (0x70, repeated up to 0x7F) first appears in release
1.2, release 2.0 adds its base-layer field, and release 1.1 differs from release 1.0 by its ``TX_IRQ_MASK``. The driver
runs these accesses once, after reset and before it enables ``irq_n``:

.. list-table::
   :header-rows: 1

   * - Access
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 2.0
     - Release 3.0
     - Release 3.1
     - Release 4.0
   * - read 0x70 (``REVISION``)
     - 0x0000
     - 0x0000
     - 0x0002
     - 0x0020
     - 0x0030
     - 0x0031
     - 0x0040
   * - read 0x1F (``TX_IRQ_MASK``, 0x0000 after reset)
     - 0x0000
     - 0x0000
     - 0x0000
     - 0x0000
     - 0x0000
     - 0x0000
     - 0x0000
   * - write 0x0004 to 0x1F, read 0x1F, write 0x0000 to 0x1F
     - reads 0x0000
     - reads 0x0004
     - reads 0x0004
     - reads 0x0004
     - reads 0x0004
     - reads 0x0004
     - reads 0x0004

The driver reads ``ID`` (0xAD12) before and after these accesses, with ``clk`` running, because a read that the core
does not answer also returns 0x0000, and it reads ``TX_IRQ_MASK`` as 0x0000 at the end. A nonzero ``REVISION`` ends
the sequence. Bits [7:4] are the major release number (0 in release 1.2, read as 1) and bits [3:0] the minor number,
whose bits come from pairs of tie cells of the layout, so a later release that changes only metal and vias can give
another value. Releases 1.2 to 4.0 have the same host rules, so a release 1.2 driver that takes any nonzero value as
release 1.2 or later treats releases 2.0 to 4.0 correctly. The interface specification (section Release identification)
states the rule.

Receive frame alignment
-----------------------

Every receive frame must start between 124 column-times after and 129 column-times before the system frame start, or
the port slips. With the frame timing of the board's timing module this is more than a row of skew each way.

Test
----

In test mode (``test_mode`` high) every reset is driven straight from ``rst_n``, the 24 receive data pins are scan
inputs and the 24 transmit data pins scan outputs, and every clock gate is opened by ``scan_en``. The tester holds
``rst_n`` high while it shifts, and shifts at 25 MHz on every clock. Each chain lies within one clock domain and
starts and ends on pins of its own. The chains below are those of run 37 (release 4.0), from the scan stage's report
(``build/flow/reports/scan_chains.txt``). The 240 spare flops are on the chains of their clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Scan input
     - Scan output
     - Flops
   * - 0
     - ``clk``
     - ``rxw_data[5]``
     - ``txd_data[4]``
     - 385
   * - 1
     - ``clk``
     - ``rxa_data[6]``
     - ``txd_data[3]``
     - 385
   * - 2
     - ``clk``
     - ``rxw_data[7]``
     - ``txw_data[0]``
     - 384
   * - 3
     - ``clk``
     - ``rxa_data[5]``
     - ``txd_data[5]``
     - 384
   * - 4
     - ``clk``
     - ``rxa_data[1]``
     - ``txd_data[0]``
     - 384
   * - 5
     - ``clk``
     - ``rxa_data[0]``
     - ``txd_data[1]``
     - 384
   * - 6
     - ``clk``
     - ``rxe_data[6]``
     - ``txd_data[6]``
     - 384
   * - 7
     - ``clk``
     - ``rxe_data[5]``
     - ``txe_data[2]``
     - 384
   * - 8
     - ``clk``
     - ``rxw_data[4]``
     - ``txw_data[2]``
     - 384
   * - 9
     - ``clk``
     - ``rxa_data[4]``
     - ``txw_data[1]``
     - 384
   * - 10
     - ``clk``
     - ``rxw_data[3]``
     - ``txw_data[4]``
     - 384
   * - 11
     - ``clk``
     - ``rxa_data[2]``
     - ``txw_data[6]``
     - 384
   * - 12
     - ``clk``
     - ``rxw_data[2]``
     - ``txw_data[5]``
     - 384
   * - 13
     - ``clk``
     - ``rxw_data[1]``
     - ``txe_data[7]``
     - 384
   * - 14
     - ``clk``
     - ``rxe_data[1]``
     - ``txe_data[0]``
     - 384
   * - 15
     - ``clk``
     - ``rxw_data[0]``
     - ``txe_data[6]``
     - 384
   * - 16
     - ``clk``
     - ``rxe_data[7]``
     - ``txe_data[3]``
     - 384
   * - 17
     - ``ref_clk``
     - ``rxe_data[3]``
     - ``txe_data[5]``
     - 373
   * - 18
     - ``ref_clk``
     - ``rxe_data[4]``
     - ``txe_data[1]``
     - 373
   * - 19
     - ``ref_clk``
     - ``rxe_data[0]``
     - ``txe_data[4]``
     - 373
   * - 20
     - ``rxa_clk``
     - ``rxa_data[7]``
     - ``txd_data[2]``
     - 101
   * - 21
     - ``rxe_clk``
     - ``rxe_data[2]``
     - ``txd_data[7]``
     - 101
   * - 22
     - ``rxw_clk``
     - ``rxw_data[6]``
     - ``txw_data[7]``
     - 104
   * - 23
     - ``spi_sclk``
     - ``rxa_data[3]``
     - ``txw_data[3]``
     - 83

Chain 23 starts with the 16 flops that work on the falling edge of ``spi_sclk``. Each hands its bit to a rising-edge
flop half a cycle later, so the chain needs no lockup latch and the tester shifts it like the others.

Package
-------

The chip ships in the previous device's 100-pin TQFP. The pad list, the bonding diagram and each wire's length and angle
are in Pad list and bonding. The package figures there are assumptions to be confirmed against the package drawing.

Hand-off views
--------------

``make views`` writes every view from the final routed database into ``build/flow/views``. Each timing view is written
in a session with its one corner loaded, so that the fast view carries the fast corner's clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - View
     - File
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
   * - netlist with every cell and the supply pins
     - ``lena_adm_pg.v``
     - none
   * - constraints, standard grade
     - ``lena_adm_func.sdc``, ``lena_adm_shift.sdc``
     - ``func`` and ``shift``, with the built clock trees, ``clk`` at 7.518 ns
   * - constraints, fast grade
     - ``lena_adm_155_func.sdc``, ``lena_adm_155_shift.sdc``
     - the same, ``clk`` at 6.430 ns
   * - timing model
     - ``lena_adm_slow.lib``, ``lena_adm_typ.lib``, ``lena_adm_fast.lib``
     - one for each corner, ``func``, the same at both grades
   * - parasitics
     - ``lena_adm_slow.spef``, ``lena_adm_typ.spef``, ``lena_adm_fast.spef``
     - one for each corner

``make reports`` writes the timing reports of both modes at the three corners and the power reports at the typical
corner from the same database and parasitics, at the standard grade, and ``make reports GRADE=155`` at the fast one. ``make gds`` rebuilds the database from the sources, and ``make
signoff`` rebuilds it and runs the whole sign-off with the project's own checks.

Not signed off
--------------

The chip is not signed off, because the sign-off's verdict on release 4.0 (run 37) is SIGNOFF OPEN and not SIGNOFF
PASS at both grades. At 7.518 ns every group passes except one item of the routing check, which counts the 71 ports as
nets above Metal5. The ports are pins on TopMetal2 over the bond pads, where the package is bonded, and no signal or
clock wire or via lies above Metal5, which ``make signal-layers`` checks in its place. The item stays open as a
limitation of the check. At 6.430 ns that item and the three locked runs whose cases hold only at 7.518 ns
(``ais_loc``, ``commit_switch``, ``idle``) are open, and with them the gate-level, coverage and mutant checks, which
need every run to pass.

The sign-off's antenna check reads the router's view of the SRAMs, which has neither their metal nor their gates, so
it passes nets that break the kit's rule inside them. Every SRAM input and every gate that an SRAM output drives has a
diode beside it, and ``make antenna-strict`` judges the GDS with the kit's antenna deck in its strict form, which counts
a driver or a diode only from the layer that joins it to the gate: on run 37's GDS no gate reaches the rule's 200.

With release 1.0, a stop of ``clk`` longer than 135 ns while a transmit port runs is outside what the chip supports
(section Host rules). Release 1.1 realigns by itself.
