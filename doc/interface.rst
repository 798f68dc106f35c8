Lena-ADM interface specification
================================

Lena-ADM switches the 36 STS-1 paths of three STS-12 streams (east line, west line, add bus) onto three STS-12
outputs (east line, west line, drop bus) through a switch memory, and runs the BLSR K1/K2 protocol of a two-fiber ring
node. This chapter gives everything that can be seen at the pins and in the registers, with the exact rules needed to
predict every transmitted byte from the received bytes and the host's accesses. The reference model implements it but
for the five cases in which release 4.0 differs from release 3.1, which benches of their own check (Lena-ADM
verification, section Timing corner cases). It describes release 4.0, in two grades of core clock. Releases 3.1, 3.0, 2.0 and 1.2 differ from it in the value of
the ``REVISION`` register below and in five corner cases of timing that Lena-ADM releases lists (section Release 4.0),
release 1.1 also lacks that register, and release 1.0 differs from release 1.1 only where section Core clock
stops says so and lacks the registers ``TX_EVENT`` and ``TX_IRQ_MASK``. Section Release identification gives the reads
that tell the seven apart.

Terms and numbering
-------------------

Every line stream is an STS-12 frame of 9,720 bytes every 125 us, one byte per clock edge. Byte ``n`` of a frame
(0 to 9,719) belongs to STS-1 number ``s = n mod 12`` (0 to 11, that is STS-1 #1 to #12) at frame position
``p = n div 12`` (0 to 809). Position ``p`` is row ``p div 90``, column ``p mod 90`` of the STS-1 frame. The twelve
bytes of one position form a column, and one column-time is 12 byte clocks (154.3 ns at 77.76 MHz).

.. list-table:: Positions with a fixed meaning
   :header-rows: 1

   * - Position
     - Byte
     - Use here
   * - 0, 1, 2, 90, 91, 92, 180, 181, 182
     - section overhead
     - switched like any other byte, left out of B2
   * - 270, 271, 272
     - H1, H2, H3
     - switched with the path, set by unequipped
   * - 360
     - B2
     - checked on receive, inserted on transmit, in every STS-1
   * - 361, 362
     - K1, K2
     - STS-1 #1 only: filtered on receive, inserted on transmit

Source slot ``c`` (0 to 35) is STS-1 ``c mod 12`` of receive port ``c div 12`` (0 east, 1 west, 2 add). Output slot
``t`` (0 to 35) is STS-1 ``t mod 12`` of transmit port ``t div 12`` (0 east, 1 west, 2 drop). Bits of K1 and K2 are
numbered 1 to 8 from the most significant bit, as in the SONET standards.

Pins
----

Every pin has its own pad. Outputs are push-pull and never float.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - north
     - core clock, 133 MHz (standard grade) or 155.52 MHz (fast grade), asynchronous to every other clock
   * - ``ref_clk``
     - in
     - north
     - transmit reference, 77.76 MHz, frequency-locked to the line clocks
   * - ``fsync``
     - in
     - north
     - system frame sync, 8 kHz, asynchronous, active high for at least 40 ns
   * - ``rst_n``
     - in
     - north
     - chip reset, active low, asynchronous assertion
   * - ``scan_en``, ``test_mode``
     - in
     - north
     - scan controls, held low in operation
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - SPI slave, mode 0, up to 20 MHz
   * - ``spi_miso``
     - out
     - north
     - SPI read data, 30 mA pad, low while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - north
     - level interrupt, active low
   * - ``rxe_clk``, ``rxe_data[7:0]``, ``rxe_fp``
     - in
     - east
     - east line receive: forwarded clock, byte, frame pulse
   * - ``txe_clk``, ``txe_data[7:0]``, ``txe_fp``
     - out
     - east
     - east line transmit, 16 mA pads
   * - ``rxw_*``, ``txw_*``
     - in, out
     - west
     - west line, as east
   * - ``rxa_*``
     - in
     - south
     - add bus receive, as east
   * - ``txd_*``
     - out
     - south
     - drop bus transmit, as east

Receive data and frame pulse are sampled on the rising edge of their port clock. The frame pulse is high during byte 0
of a frame (A1 of STS-1 #1). Transmit data and frame pulse change on the rising edge of ``ref_clk``, and the forwarded
clock ``tx?_clk`` is ``ref_clk`` inverted, so the receiver samples on its rising edge in the middle of the data window.
In test mode the 24 receive data pins are scan inputs and the 24 transmit data pins scan outputs.

Core clock
----------

Every die carries the function at both grades. The standard grade runs ``clk`` at 133 MHz (7.518 ns) and the fast grade
at 155.52 MHz (6.430 ns), twice the 77.76 MHz reference. ``clk`` has no phase or frequency relation to the line clocks or
``ref_clk``, and the function holds for any period from 6.430 ns to 7.600 ns at any phase against them. An oscillator's
tolerance of 100 ppm at the fast grade lies within the sign-off's timing uncertainty. Each receive
port reads at most one byte from its FIFO in a ``clk`` cycle, so the three streams are carried at any period shorter
than the line clock's, 12.86 ns less the largest frequency offset of ``clk`` above the line clocks (12.858 ns at
100 ppm). Between 7.600 ns and that limit the streams are carried, but the tolerances under Core clock stops and the
receive FIFO's fill under Receive FIFO are not given there. Rules stated in ``clk`` cycles hold at every period, and the times in ns beside them are those of the
standard grade unless the fast grade's are given too.

Receive port
------------

Each receive port crosses its stream into the core through a dual-clock FIFO and processes it there.

Receive FIFO
~~~~~~~~~~~~

The FIFO holds 8 bytes. A byte sampled at a rising edge of the port clock is written at the next rising edge. The core
reads it at the third rising edge of ``clk`` after that write, or at the first later edge at which no earlier byte is
read, since it reads one byte per cycle. The write side counts a read from the third rising edge of the port clock after
it, and a byte that is to be written while 8 written bytes are not yet counted as read is discarded. An edge of one
clock within the setup time of a sampling edge of the other may count at that edge or at the next. While ``clk`` runs,
at most 3 bytes wait to be counted as read, so no byte is discarded. Section Core clock stops gives what a port does
when ``clk`` stops long enough to fill its FIFO.

Alignment
~~~~~~~~~

After a reset or a loss of clock the port is unaligned. It writes nothing until a byte with the frame pulse high,
which becomes byte 0, and it is aligned from then on. The port counts bytes 0 to 9,719 and checks the frame pulse at
each frame boundary event, which is a byte that has the pulse high or that the count expects as byte 0.

- Pulse high on an expected byte 0: a good event.
- Pulse high elsewhere (misplaced): a bad event. This byte becomes byte 0 (realignment).
- Pulse low on an expected byte 0 (missing): a bad event. The count carries on.
- Pulse high on an unaligned port: alignment, which is not an event.

An unaligned port counts too, from byte 1 for the first byte after a reset or LOC, so a stream that never carries a
pulse gives a missing pulse every 9,720 bytes. Loss of frame (LOF) is declared after two bad events in a row and
cleared after two good events in a row. LOF and the last event are kept through LOC and cleared only by a port reset,
and after a reset the last event counts as good.

Loss of clock (LOC) is declared at the end of the 48th consecutive ``clk`` cycle in which the receive FIFO is empty,
361 ns at the standard grade and 309 ns at the fast grade, and a pause of 47 cycles or fewer has no effect. It clears with the
first byte that arrives afterwards, and the port is then unaligned, so that byte aligns it if it carries the pulse.

B2 and K-bytes
~~~~~~~~~~~~~~

For each STS-1 the port computes the BIP-8 (bitwise XOR) of all bytes of a frame except the nine section overhead
positions, that is 801 bytes including B2 itself. At position 360 of the next frame it compares the received B2 of that
STS-1 with this value. The B2 error count of a frame is the number of differing bits summed over the 12 STS-1s (0 to
96). A frame that begins with an alignment or a realignment is received whole, so it is checked at position 360 of the
frame that follows. The frame in which a port aligns is not checked, and a frame with a missing pulse is checked
normally. An unaligned port checks no B2 and runs no K-byte filter. The count of every checked frame, 0 included, is
added to the port's ``B2_COUNT`` register and passed to the SF/SD monitor of its side.

K1 and K2 are taken from STS-1 #1 at positions 361 and 362. A pair (K1, K2) is accepted when the same pair has arrived in
three consecutive frames. The filter restarts at every alignment and realignment and at LOC. The accepted pair
resets to 0x0000, is kept through LOC, and is cleared only by a port reset. Line AIS is an accepted K2 with bits 6 to 8
equal to 111, and line RDI an accepted K2 with bits 6 to 8 equal to 110. Line AIS gives no B2 errors, so it is
detected from K2 alone.

Writing the switch memory
~~~~~~~~~~~~~~~~~~~~~~~~~

The switch memory is a circular buffer of 256 column-times. The read side holds a frame position ``P_rd`` and an
address ``A_rd`` (mod 256) that advance together once per column read (see Read side). When the twelfth byte of
position ``p`` has arrived, the port computes the lead ``d = (p - P_rd) mod 810`` against the ``P_rd`` and ``A_rd``
of one ``clk`` cycle, and writes three cycles later. If ``2 <= d <= 255`` it writes the column at address ``(A_rd + d) mod 256``, STS-1 ``s`` into bank
``s div 4``, byte lane ``s mod 4`` (bits ``8*(s mod 4)+7`` to ``8*(s mod 4)``). That is exactly the address at which the
read side will fetch position ``p``, so every bank is read at one address. A lead below 2 or above 255 is a slip: the
port raises SLIP and stops writing. The banks take no write and read of one address in one cycle. A lead of at least 2
keeps a write away from the address being read while the read side advances at most once before the write. After a
core clock stop it can advance at consecutive edges (section Core clock stops), and a write whose address is read in
its cycle is then dropped. Such a read is a jump, or lies in the recovery that a jump one cycle earlier has started
(section Recovery), so the dropped column is never read as data.

A port in SLIP keeps computing the lead for every position without writing. It leaves SLIP once the lead has stayed
within 2 to 255 for 810 completed columns in a row, and writes again from the next position. LOC and realignment do
not restart that count.

Recovery
~~~~~~~~

After a port reset, a LOC, an alignment or realignment, a SLIP or a jump of the read side, the memory holds columns of
other positions. A jump is a read whose ``P_rd`` is not the previous ``P_rd`` plus one (mod 810), as after a change of
``TX_OFFSET``, a new ``fsync`` phase or a restart of the read side, because columns written before it sit at the
addresses of the old pairing of ``P_rd`` and ``A_rd``. The port therefore marks its source slots as recovering from
the event, and they carry AIS-P until the read side reads the first position whose write the port decided after the
event. That read, and every read after it, carries the written data. Until LOC is declared, a position that the port
has not written carries the column last written at its address. While the port is in reset, unaligned, in LOC or
in SLIP its slots carry AIS-P as well.

Slip window
~~~~~~~~~~~

A receive frame may lead or trail the system frame by a little under 128 column-times. Let ``x`` be the time by which
byte 0 of a receive frame at the pins leads the system frame start (defined under Transmit port), in column-times. The
read of position ``q`` is requested at byte 6 of transmit column ``q - 2``, so ``P_rd`` equals ``q`` from between 0.5 and
0.8 column-times into system column ``q + 126``. The lead of position ``p`` is taken 1 line clock cycle plus 2 to 3
``clk`` cycles (0.18 to 0.23 column-times) after its twelfth byte is sampled at the pins, and the bank written 3
cycles later, both between 0.1 and 0.45 column-times after the end of that column, that is at system time ``p + 1 - x`` plus that delay. At the write,
therefore, ``P_rd = p - x - 126`` for whole ``x``, and the lead is ``d = x + 126``. The window ``2 <= d <= 255`` is then

.. math::

   -124 \le x \le 129

in whole column-times. A frame that leads by 129 or trails by 124 column-times is carried, and one that leads by 130
or trails by 125 slips. The two fractional ranges above never overlap, so the edge does not depend on the phases of
the clocks.

Read side and crossbar
----------------------

For every column-time the read side reads position ``q`` from all nine banks at one address and builds the 36 output
bytes of that column. A read takes five ``clk`` cycles from the column address register to the transmit FIFO entry,
for every bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - column address register: ``A_rd``, ``P_rd``, column enables
   * - 1
     - SRAM port B samples the address. Recovering flags, and at position 0 the page select and squelch mask, are
       taken
   * - 2
     - capture register, 32 bits a bank
   * - 3
     - crossbar input register, 288 bits
   * - 4
     - crossbar output register, 36 bytes
   * - 5
     - transmit FIFO entry written, 12 bytes a port

``A_rd`` resets to 0 and advances by one at every read. Output slot ``t`` is built from the 6-bit source code
``code[t]`` of the active map page:

.. list-table::
   :header-rows: 1

   * - Condition, first that applies
     - Output byte
   * - squelch mask bit ``t`` set
     - 0xFF (AIS-P)
   * - code 0 to 35, source port in reset, unaligned, LOC, SLIP or recovering
     - 0xFF (AIS-P)
   * - code 0 to 35
     - the byte of source slot ``code``
   * - code 62 (unequipped)
     - 0x62 at position 270, 0x0A at position 271, 0x00 elsewhere
   * - any other code
     - 0xFF (AIS-P)

AIS-P is all ones in every byte of the STS-1 column, pointer included. The transmit port then inserts B2 and K-bytes
over the crossbar's bytes.

Map pages and commits
~~~~~~~~~~~~~~~~~~~~~

There are ``N_PAGES`` map pages of 36 codes (``N_PAGES`` reads in register ``PAGES``). A page is selected by the APS
state through ``PAGE_MAP``. The active page and the squelch mask are committed when the read side reads position 0, so
all 36 slots change between the last column of one frame and the first column of the next. ``ACTIVE`` and ``MASK_*``
show the committed values.

The host never writes a live page, ring map or squelch table. It writes the staging page, the staging ring map or the
staging squelch table and then ``COMMIT``. The transfer happens at the next read of position 0, together with the APS
commit of that boundary, and a page that the APS selects there is used with its new content. While a commit is
pending, writes to the staging registers and to ``COMMIT`` are ignored and set ``EVENT`` bit 15, so a host loading
several pages must wait for ``COMMIT`` bit 8 to clear (or ``EVENT`` bit 14) between them. Only writes to the mapped
staging registers and to ``COMMIT`` are rejected, and writes to unmapped addresses within the staging ranges are
ignored without an event. A write to ``COMMIT`` with bits 4 to 6 clear stores the target page and starts no commit. A
target page of ``N_PAGES`` or more is written to page ``N_PAGES - 1``. While all three transmit ports are in reset no
column is transmitted, and a commit is then transferred at once, within 8 ``clk`` cycles, so a standby card can be
configured before its transmitters are released. A ring map or squelch table transferred at a
boundary is used by the squelch mask from the next APS evaluation on.

Transmit port
-------------

System frame timing runs on ``ref_clk``. If ``E0`` is the rising ``ref_clk`` edge that first samples ``fsync`` high,
the system frame start ``S`` is edge ``E0 + 2``. Without ``fsync`` the timing free-runs at 9,720 ``ref_clk`` cycles a
frame, from a system frame start at the second rising edge after ``rst_n`` rises, and a rising edge of ``fsync`` at
another phase restarts it. Byte 0 of the transmit frame, with ``tx?_fp`` high, is at the pins at the rising ``ref_clk``
edge ``S + 12 * TX_OFFSET`` (128 after reset), and every 9,720 cycles after that.

A write to ``TX_OFFSET`` is applied at the first system frame start on or after the fourth rising ``ref_clk`` edge
after the write reaches the register file (or one edge later, as it is synchronized). Values above 809 are taken as
809. A restart (a new ``fsync`` phase or an applied ``TX_OFFSET`` change) at edge ``S`` moves the pins from the old
timing to the new at edge ``S + 24``. A second restart at edge ``S2`` before then does not cancel the first when ``S2``
is ``S + 6`` or later: the pins take the first restart's timing at ``S + 24`` and the second's at ``S2 + 24``. A
restart followed by another within 5 edges never reaches the pins, which keep the old timing until ``S2 + 24``. Until
the second timing takes over, column-times that the timing in force did not request before ``S2`` carry 0x00, and its
frame pulse still marks byte 0 of each of its frames. With ``TX_OFFSET`` of 2 or more the first new frame is complete. With 0 or 1 the
new timing is entered at position ``2 - TX_OFFSET`` with no frame pulse. Bytes at edges ``S + 19`` to ``S + 23`` may be
0x00. The read side follows the new timing after edge ``S``: a read that the old timing requests at edge ``S`` itself
is still made, and from the next edge on the requests follow the new timing, so a receive port may see a jump or
report SLIP.

Each port outputs one column of its 12 slots per column-time in STS-1 order, and inserts:

- K1 and K2 into STS-1 #1 at positions 361 and 362: the APS engine's east pair on the east line, its west pair on the
  west line, and 0x00 on the drop bus.
- B2 into every STS-1 at position 360: the BIP-8 of the bytes of that STS-1 sent between the port's last two frame
  pulses at positions other than section overhead, inserted bytes included. Until the port has sent its second frame
  pulse after release B2 is 0x00, so the first frame after release carries B2 = 0x00 in all 12 STS-1s.

K1 and K2 are the values that the APS engine holds when the read side reads positions 361 and 362.

A transmit port in reset holds its data and frame pulse low and its forwarded clock low. Let ``R`` be the rising
``ref_clk`` edge at which the port leaves reset on its ``ref_clk`` side, the third edge after its ``PORT_RESET`` bit
clears in the core or ``rst_n`` rises, or one edge later. The forwarded clock gives its first rising edge half a cycle
after ``R``. The port sends from the first transmit frame whose byte 0 is at the pins at edge ``R + 19`` or later, and
data and frame pulse stay low until then. When the port enters reset, the forwarded clock completes the ``ref_clk``
cycle in progress (from one rising edge to the next), with its high phase in that cycle whole, and stays low from the
next rising edge of ``ref_clk``. In test mode, where every reset comes straight from ``rst_n``, a high phase in
progress completes and the pin then stays low.

APS engine
----------

The APS engine runs the two-fiber BLSR protocol with ring requests on the east and west sides, with STS-1s #1 to #6
working and #7 to #12 protection on each line. It evaluates once per frame, when the read side requests position 684, from the
conditions and accepted K-bytes present then (3 to 4 ``clk`` cycles after edge ``S + 6 + 12 * (TX_OFFSET - 128)`` mod
9,720, that is at the system frame start with the reset ``TX_OFFSET``). The K-bytes, page and squelch mask that it
computes appear in the transmit frame that starts 128 column-times after the evaluation. A receive frame that lies
within the slip window has its position 362 well before that point, so with the reset ``TX_OFFSET`` a condition first
seen in receive frame ``k`` changes transmit frame ``k + 1``.

Signal failure and degrade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side (east line, west line) sums the B2 error counts of its received frames over windows of ``WINDOW`` checked
frames (0 taken as 1). A window ends at the checked frame that brings its count to ``WINDOW``, so a ``WINDOW`` lowered
below the count of a running window ends it at its next checked frame. At the end of a window a clear SD is declared
if the sum exceeds ``SD_SET``, and a declared SD is cleared if the sum is at most ``SD_CLEAR``. SF follows the same
rule with ``SF_SET`` and ``SF_CLEAR``. Both flags of a side take the result of a window in one ``clk`` cycle, two cycles
after that frame's count is added to ``B2_COUNT``. SF of a side is also asserted, without waiting for a window, while that port has
LOC, LOF, line AIS, or is in reset. A port reset clears the window sum, count and both window flags of its side.
``SIDE_STATUS`` shows these levels as they are, and the engine acts on them at its next evaluation.

K-byte codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Values used
   * - request
     - K1 1 to 4
     - 1011 SF-R, 1000 SD-R, 0011 WTR, 0000 NR
   * - destination node
     - K1 5 to 8
     - node ID
   * - source node
     - K2 1 to 4
     - node ID
   * - path
     - K2 5
     - 0 short, 1 long
   * - status
     - K2 6 to 8
     - 000 idle, 010 bridged and switched, 110 RDI-L, 111 AIS-L

A received request is a ring request when its code is SF-R, SD-R or WTR. Ring requests rank SF-R, then SD-R, then
WTR. A ring request whose source node is this node (``NODE``) is ignored everywhere, as it is this node's own request
come back around the ring. The ring map (``RING`` staging registers)
lists node IDs in ring order going east, ``RING_SIZE`` of them. The east neighbour of the node at ring index ``i`` is
the node at ``(i + 1) mod RING_SIZE``, the west neighbour that at ``(i - 1) mod RING_SIZE``. The own node ID is in
``NODE``.

States
~~~~~~

The state is one of IDLE (0), SWITCH_EAST (1), SWITCH_WEST (2) and PASS (3). At each evaluation the first rule that
applies sets it:

1. A local request on either side (SF, else SD, of that side): SWITCH toward that side. With requests on both sides the
   higher one wins (SF over SD), and east wins a tie. The node is the head end and the WTR timer is stopped. The
   lower request on the other side is not signalled.
2. In SWITCH_EAST or SWITCH_WEST as head end with no local request: wait to restore. The timer is loaded with
   ``WTR`` at the first such evaluation and decremented at each later one, and the state becomes IDLE at the
   evaluation at which it reaches 0, so ``WTR`` = 0 gives IDLE at once and ``WTR`` = 1 one frame of WTR. At that
   evaluation the state is IDLE even if a ring request is received.
3. A ring request on side X whose destination is this node: SWITCH toward X if its path is short, toward the other side
   if long. The node is the tail end, and the source node of that request is the far end. A WTR is followed only by a
   node that is already tail end, so it keeps a tail end in place but never starts a switch. When both sides carry a
   request that this rule follows, the higher request wins, then a short path over a long one, then east.
4. A ring request on either side whose destination is another node: PASS.
5. Otherwise IDLE.

A tail end echoes the received code, so without the WTR restriction of rule 3 the restoring head end would take the echo
of its own WTR as a new request and the two ends would hold each other switched. For the same reason a head end must stay
in WTR until the echo of its WTR has come back from the tail end over the long path, so ``WTR`` must be at least
8 x ``RING_SIZE`` frames. The reset value is far above that. ``NODE``, with ``RING_SIZE``, is taken at the evaluation and
held until its K-bytes, page and mask are final. The ring map is read in the 2 x ``RING_SIZE`` + 2 ``clk`` cycles after
the evaluation, ``PAGE_MAP`` when the K-bytes are loaded, ``RING_SIZE`` + 3 cycles after it, and the squelch table in
the 36 cycles after the ring map. ``WTR`` is read when the timer is loaded. The K-bytes, page and mask of an
evaluation are final within 100 ``clk`` cycles, and in PASS the K-bytes sent are the pairs accepted at the evaluation.

With ``APS_CONTROL`` bit 0 clear the state is held IDLE.

.. list-table:: K-bytes sent on each side
   :header-rows: 1

   * - State
     - K1
     - K2
   * - IDLE
     - NR, neighbour on that side
     - own ID, short, idle
   * - SWITCH toward X, head end
     - request (SF-R, SD-R or WTR), neighbour on side X
     - own ID, short on side X and long on the other side, bridged and switched
   * - SWITCH toward X, tail end
     - the received request code, far end
     - own ID, short on side X and long on the other side, bridged and switched
   * - PASS
     - K1 accepted on the other side
     - K2 accepted on the other side

The page used is ``PAGE_MAP`` field of the state. A page number of ``N_PAGES`` or more selects page ``N_PAGES - 1``.

Squelch mask
~~~~~~~~~~~~

The mask is zero in IDLE and PASS. In SWITCH toward X the far end ``F`` is, for a tail end, the source of the request
that it follows. For a head end it is the source node of a long-path ring request accepted on the other side, whatever
node that request names as destination, and otherwise the neighbour on side X. When a node fails, both its neighbours
switch and each receives the other's long-path request addressed to the failed node, so each takes the other as far
end and squelches the failed node's traffic. The isolated nodes are those met when walking the ring map toward X from
the first ring index that holds ``NODE``, up to the first index that holds ``F`` within ``RING_SIZE - 1`` steps,
exclusive of both. Output slot ``t`` is squelched when its squelch entry is valid and its source or destination node is
isolated. When ``F`` is not met, or ``RING_SIZE`` is below 2, the mask is zero. If ``NODE`` is not in the ring map both
neighbours are taken as ``NODE`` itself for the K-bytes, and the mask is zero.

Registers and SPI
-----------------

SPI frame
~~~~~~~~~

The SPI slave works in mode 0, MSB first. ``spi_mosi`` and ``spi_cs_n`` change on the falling edge of ``spi_sclk`` and
are sampled on its rising edge. ``spi_miso`` changes on the falling edge. ``spi_sclk`` is low while ``spi_cs_n``
changes, and ``spi_cs_n`` must fall at least 25 ns before the first rising edge and stay high for at least 50 ns between
frames.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits, in order
   * - write
     - 0, address[6:0], data[15:0] (24 bits)
   * - read
     - 1, address[6:0], 8 dummy bits, then the device shifts out data[15:0] (32 bits)

A write takes effect a few ``clk`` cycles after its 24th rising edge. A frame that ends before its 24th bit is ignored,
and bits after the 24th of a write frame, or the 32nd of a read, are ignored. For a read, the address is taken at the 8th
rising edge, the register is read in the core, and the value is loaded into the shift register on the falling edge after
the 16th rising edge. ``spi_miso`` then carries data bit 15 until the next falling edge, and so on. If the core has not
answered by then (its clock stopped or in reset), the read returns 0x0000. The command, address and data of a frame are
held until the core has taken them, and raising ``spi_cs_n`` resets only the bit counter and shift register, so a frame
may follow at once. The core answers every request. A read returns 0x0000 unless the core had taken the previous
request by the 8th rising edge of the read and answered the read by the 16th. ``spi_miso`` is low during a write
frame and after the 32nd bit of a read. ``spi_cs_n`` must be high while ``rst_n`` rises.

A request made while the core clock is stopped waits in the request toggle, and the core takes the toggle as it finds
it when ``clk`` returns. After an odd number of such requests the core therefore carries out the last of them, with its
command, address and data, a few cycles after the first rising edge of ``clk``. After an even number it carries out
none of them. A request whose toggle is in the first of the two synchronizer stages when ``clk`` stops is taken at the
first rising edge after the gap, and the toggle as it stands then at the second edge, each time with the command of
the latest request, so that command can be carried out twice. The check at the 8th edge compares the request toggle
with the core's answer toggle, so after an even number it passes again and the read returns the register's present
value if the core answers it by the 16th edge.

Accesses that meet
~~~~~~~~~~~~~~~~~~

- A host write and a hardware update of the same register in the same cycle: for ``EVENT`` and ``TX_EVENT`` the
  hardware set wins over a clear, and for ``B2_COUNT`` the count restarts from that frame's errors.
- A host write to staging during a pending commit: ignored, ``EVENT`` bit 15 set.
- A commit and the APS commit of the same boundary: both take effect in the same transmit frame, with the new content.
- A page selected in the frame in which its content changes: the new content is used.
- A receive write and a read of its address in one cycle: the write is dropped (section Writing the switch memory).
- Reads have no side effects.

Register map
~~~~~~~~~~~~

Registers are 16 bits. Unused bits and unmapped addresses read 0, and writes to them are ignored. ``TX_OFFSET`` and
``WINDOW`` read back as written, and their limits apply where they are used.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0xAD12
     - chip identifier
   * - 0x01
     - ``PORT_RESET``
     - RW
     - 0x0000
     - soft reset: 0 rx east, 1 rx west, 2 rx add, 4 tx east, 5 tx west, 6 tx drop
   * - 0x02
     - ``TX_OFFSET``
     - RW
     - 128
     - [9:0] transmit frame offset in column-times
   * - 0x03
     - ``NODE``
     - RW
     - 0x0000
     - [3:0] own node ID, [7:4] ``RING_SIZE`` minus 1
   * - 0x04
     - ``APS_CONTROL``
     - RW
     - 0x0001
     - 0 APS enable
   * - 0x05
     - ``WTR_LOW``
     - RW
     - 0x9F00
     - wait-to-restore time in frames, bits 15 to 0
   * - 0x06
     - ``WTR_HIGH``
     - RW
     - 0x0024
     - [7:0] wait-to-restore time, bits 23 to 16 (reset value 5 minutes)
   * - 0x07
     - ``WINDOW``
     - RW
     - 8
     - [7:0] SF/SD window in checked frames, 0 taken as 1
   * - 0x08
     - ``SD_SET``
     - RW
     - 8
     - SD declared when a window sum exceeds this
   * - 0x09
     - ``SD_CLEAR``
     - RW
     - 2
     - SD cleared when a window sum is at most this
   * - 0x0A
     - ``SF_SET``
     - RW
     - 64
     - SF declared when a window sum exceeds this
   * - 0x0B
     - ``SF_CLEAR``
     - RW
     - 16
     - SF cleared when a window sum is at most this
   * - 0x0C
     - ``PAGE_MAP``
     - RW
     - 0x3210
     - page for IDLE [2:0], SWITCH_EAST [6:4], SWITCH_WEST [10:8], PASS [14:12]
   * - 0x0D
     - ``COMMIT``
     - RW
     - 0x0000
     - write: [2:0] target page, 4 staging page, 5 ring map, 6 squelch table. Read: [2:0] last target page as
       written, before the limit to ``N_PAGES - 1``, 8 pending
   * - 0x0E
     - ``ACTIVE``
     - RO
     - 0x0000
     - [2:0] active page, [5:4] APS state, 6 WTR running, 7 tail end
   * - 0x0F
     - ``PAGES``
     - RO
     - ``N_PAGES``
     - number of map pages
   * - 0x10
     - ``STATUS``
     - RO
     - 0x0000
     - port ``i`` (0 east, 1 west, 2 add): bit ``4i`` LOC, ``4i+1`` LOF, ``4i+2`` line AIS, ``4i+3`` SLIP
   * - 0x11
     - ``EVENT``
     - W1C
     - 0x0000
     - [11:0] set one cycle after the ``STATUS`` bit rises (or is high when the core leaves reset), 12 APS state
       change, 13 accepted K change (east or west, not set when a port reset clears the pair), 14 commit done, 15
       staging write rejected
   * - 0x12
     - ``IRQ_MASK``
     - RW
     - 0x0000
     - ``irq_n`` is low while ``EVENT & IRQ_MASK`` or ``TX_EVENT & TX_IRQ_MASK`` is not zero, one ``clk`` cycle later
   * - 0x13
     - ``SIDE_STATUS``
     - RO
     - 0x0000
     - live levels: 0 SF east, 1 SD east, 2 SF west, 3 SD west, 4 RDI-L east, 5 RDI-L west
   * - 0x14, 0x15
     - ``K_RX_EAST``, ``K_RX_WEST``
     - RO
     - 0x0000
     - accepted K1 [15:8], K2 [7:0]
   * - 0x16, 0x17
     - ``K_TX_EAST``, ``K_TX_WEST``
     - RO
     - 0x0000
     - K1 [15:8], K2 [7:0] of the latest evaluation, sent from the next read of positions 361 and 362
   * - 0x18 to 0x1A
     - ``B2_COUNT_EAST``, ``_WEST``, ``_ADD``
     - RW
     - 0x0000
     - B2 bit errors, saturating at 0xFFFF, any write clears
   * - 0x1B to 0x1D
     - ``MASK_0`` to ``MASK_2``
     - RO
     - 0x0000
     - active squelch mask bits [15:0], [31:16], [35:32]
   * - 0x1E
     - ``TX_EVENT``
     - W1C
     - 0x0000
     - column missed by transmit port ``i`` (0 east, 1 west, 2 drop), bit ``i``: see Core clock stops
   * - 0x1F
     - ``TX_IRQ_MASK``
     - RW
     - 0x0000
     - [2:0] enables of ``TX_EVENT`` bits onto ``irq_n``
   * - 0x20 to 0x31
     - ``STAGE_PAGE_0`` to ``_17``
     - RW
     - 0x3F3F
     - staging page, register ``i``: [5:0] code of slot ``2i``, [13:8] code of slot ``2i+1``
   * - 0x38 to 0x3B
     - ``STAGE_RING_0`` to ``_3``
     - RW
     - 0x0000
     - staging ring map, register ``i``: node IDs of ring indices ``4i`` [3:0] to ``4i+3`` [15:12]
   * - 0x40 to 0x63
     - ``STAGE_SQUELCH_0`` to ``_35``
     - RW
     - 0x0000
     - staging squelch entry of output slot ``t``: [3:0] source node, [7:4] destination node, 8 valid
   * - 0x70 to 0x7F
     - ``REVISION``
     - RO
     - see Release identification
     - [3:0] minor release number, [7:4] major release number (see Release identification), the same at every
       address of the range; [15:8] read 0

Every live map page resets to code 63 in all slots, so all outputs carry AIS-P until the host commits a page. The live
ring map and squelch table reset to zero.

Release identification
~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0xAD12 in every release. ``REVISION`` holds the release number in two fields. Bits [7:4] give the major
number, which changes only with a new set of base layers, and bits [3:0] the minor number, which a release that
changes only metal and vias can step.

.. list-table:: ``REVISION`` by release
   :header-rows: 1

   * - Release
     - Base layers
     - ``REVISION``
     - [7:4]
     - [3:0]
   * - 1.0
     - first
     - no register, reads 0x0000
     - 0
     - 0
   * - 1.1
     - first
     - no register, reads 0x0000
     - 0
     - 0
   * - 1.2
     - first
     - 0x0002
     - 0
     - 2
   * - 2.0
     - second
     - 0x0020
     - 2
     - 0
   * - 3.0
     - third
     - 0x0030
     - 3
     - 0
   * - 3.1
     - fourth
     - 0x0031
     - 3
     - 1
   * - 4.0
     - fifth
     - 0x0040
     - 4
     - 0

Release 1.2 defined only bits [3:0], so a major number of 0 reads as 1, and 1 is never used. The releases differ in
what a host driver must do around a core clock stop (section Core clock stops), and the driver tells them apart by
these accesses, made after reset with ``clk`` running and before it enables ``irq_n`` at the host:

1. Read ``ID`` (0x00). It must return 0xAD12, which shows that the core answers reads.
2. Read ``REVISION`` (0x70). A value other than 0x0000 names the release: bits [7:4] give its major number, with 0
   read as 1, and bits [3:0] its minor number. 0x0040 is release 4.0, 0x0031 is release 3.1, 0x0030 is release 3.0,
   0x0020 is release 2.0 and 0x0002 is release 1.2.
   A driver written for release 1.2, which took the whole value as the minor number, reads releases 2.0 to 4.0 as
   later releases with release 1.2's host rules, which is correct.
3. If it reads 0x0000, read ``TX_IRQ_MASK`` (0x1F). A value other than 0x0000 is release 1.1.
4. If that also reads 0x0000, write 0x0004 to ``TX_IRQ_MASK``, read it, and write back 0x0000. Release 1.1 reads
   0x0004; release 1.0 has no register there and reads 0x0000.
5. Read ``TX_IRQ_MASK`` and ``ID`` again. They must return 0x0000 and 0xAD12, or the sequence is repeated.

A read that the core does not answer, with ``clk`` stopped for example, also returns 0x0000, which steps 1 and 5
guard against. Step 4 enables the drop port's ``TX_EVENT`` bit onto ``irq_n`` for the time between its two writes,
which is why it comes before the host enables the interrupt. Releases 1.2 to 4.0 have the same host rules, and a driver
treats them alike.

``REVISION`` is answered by the SPI interface from the address that it holds, and not by the register file: the core
still has to answer the read (section SPI frame), and gives 0x0000 at these addresses, whose bits [15:8] pass
through. Each bit of the minor number comes from one of a pair of tie cells of the layout, one high and one low, so
a later release that changes only metal and vias can give it another value. The major number is fixed by the logic. The register
takes no write.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Effect
   * - ``rst_n``
     - whole chip
     - every register to its reset value. Each clock domain leaves reset through its own two-stage synchronizer, so a
       domain whose clock is stopped stays in reset until its clock runs.
   * - ``PORT_RESET`` rx bit
     - one receive port, both sides of its FIFO
     - the port's FIFO empties, it accepts no byte, its status and accepted K-bytes clear, its window sums restart and
       its slots carry AIS-P. After release it is unaligned and recovers as described above.
   * - ``PORT_RESET`` tx bit
     - one transmit port, both sides of its FIFO
     - the port's FIFO empties, its outputs and forwarded clock are held low. After release it starts at a frame start.
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register
     - a frame in progress is abandoned. A completed write still reaches the core.

No port accepts a transfer while any part of the logic behind it is in reset. The core accepts an SPI access from the
first ``clk`` cycle after its reset ends, and a port from the first frame boundary after its reset ends.

Core clock stops
----------------

The core clock may stop, or be held low, while the line clocks and ``ref_clk`` run. The gap of a stop is the time from
the last rising edge of ``clk`` before it to the first rising edge after it.

.. list-table::
   :header-rows: 1

   * - Gap
     - Receive ports
     - Read side and transmit ports
   * - up to 8 ``clk`` cycles (60.1 ns, 51.4 ns at the fast grade)
     - no effect
     - no effect
   * - 8 ``clk`` cycles to 135 ns
     - bytes can be lost
     - no effect
   * - over 135 ns
     - bytes are lost
     - columns can be missed; each running transmit port realigns by itself

In a longer gap the receive FIFO of a running line fills and discards bytes by the rule under Receive FIFO. A gap of
100 ns loses 3 bytes and one of 120 ns loses 5, mostly in one run and sometimes in two runs around one kept byte. No
status bit or event shows the loss. The port's count then runs behind the stream by the number of bytes lost so far, so
every later column is assembled from later bytes, and a slot carries the byte that many places further on in the stream.
The next frame pulse arrives early for that count. It is a misplaced pulse, so a bad event and a realignment at that
byte, and the port recovers as under Recovery, its slots carrying AIS-P until the read side reads the first position
written after the realignment. LOF follows only if the event before was bad as well. The frame in which the bytes are
lost is not checked for B2, because the next frame begins with a realignment. Bytes lost before position 360 move the B2
comparison at position 360 onto a later byte, which can count errors in ``B2_COUNT`` and the window sum, and bytes lost
before position 362 move K1 and K2 onto later bytes, which restarts the K-byte filter. The lead is taken from the port's
own count, so it can be one less for the columns after the loss, and a port whose lead stays at 3 or more does not slip.

Column read requests cross from ``ref_clk`` into the core once a column-time, each with a number (its count modulo
16), which its column carries to the transmit FIFO. In a gap of up to 135 ns each request is still taken in time and
its column is in the transmit FIFO before it is sent, so the read side and the transmit pins do not change. Above 7.518 ns
the bound falls by 8 times the period's excess over 7.518 ns (134.3 ns at 7.6 ns). A longer
gap can delay or lose requests:

- The core takes a request through the two synchronizer stages of its toggle, always with the position and number
  of the latest request. After a gap it can act on the toggle up to three times within the first four rising edges
  of ``clk``, so the read side can read the latest position up to three times or not at all, and the positions
  requested before it in the gap are not read. A read under way when ``clk`` stops completes after the gap. Every
  receive port recovers from the jump as under Recovery, so its slots carry AIS-P until the read side reads the
  first position written after the jump. A position read more than once is processed each time: position 684 gives
  a further APS evaluation in that frame and position 0 a further commit point. An APS evaluation or a commit whose
  position is not read takes place at the next read of that position.
- A running transmit port is aligned from the first column it sends until fifteen strobes in a row pass without its
  column. Aligned, it sends a column only at the byte 0 whose number the column carries, drops a column whose number
  has passed as soon as it reaches the head of the FIFO, and keeps a column that came one number early. A
  column-time without its column carries 0x00 in all 12 bytes, with B2 inserted at position 360 as always. So every
  column-time carries its own column or 0x00, with the one exception below. After a gap of up to 1.5 us every column
  whose byte 0 is at the pins 36 ``ref_clk`` cycles (three column-times) or more after the first rising edge of
  ``clk`` after the gap is sent in its own place, with no host action. Stops less than 36 ``ref_clk`` cycles apart
  count as one gap, from the start of the first to the end of the last.
- After fifteen column-times in a row without its column a number can have come round, so the port is no longer
  aligned. It then sends 0x00 (B2 inserted) and waits, as after release, for a frame start at which the column of
  position 0 is due, and is aligned again from there. That is the first frame start after ``clk`` returns whose
  column of position 0 is read, or the second when that read is lost in the gap, so every frame from the second
  frame start after ``clk`` returns is whole. Only a gap within two column-times of a multiple of eight frames (6,480
  column-times) can let the column of position 0 of a read under way when ``clk`` stopped be sent at that frame
  start, with the data of that earlier frame.
- The frame pulse ``tx?_fp`` never moves: it stays at byte 0 of every frame. B2 is computed over the bytes that were
  sent, 0x00 columns included, so a receiver counts no B2 errors from the stop. K1 and K2 sent as 0x00 in a missed
  column restart a far end's K-byte filter.
- The first column that a running port misses after one sent in its place sets its bit in ``TX_EVENT``, a few
  ``clk`` cycles after the miss or, when ``clk`` is stopped, after it returns, also when a restart falls within the
  gap. A further miss before the port sends a column in its place sets nothing more. The bit stays set until the host
  writes 1 to it or ``rst_n``, and drives ``irq_n`` low while its ``TX_IRQ_MASK`` bit is set. A gap of 135 ns or less
  never sets it. A soft reset of the port that takes effect at one of the first two rising edges of ``clk`` after the
  miss (after ``clk`` returns, for a miss during a stop) can lose the report, and a bit already set stays set through
  the soft reset.
- A transmit port in reset is not affected. A port released but not yet sending starts as after release, at a frame
  start whose column of position 0 is due there, and drops every other column. A gap that loses the read of that
  column starts the port one frame later than the rule under Transmit port gives.

Release 1.0 numbers no request and realigns nothing. When a column reaches the FIFO after its own byte 0, every
running transmit port then sends each column one column-time after its place in the frame until the port is reset,
with no status bit, so the host has to put all three transmit ports in reset before stopping ``clk`` for longer than
135 ns.

SPI requests made while ``clk`` is stopped are carried out as given under SPI frame.

Idle
----

A standby card has all receive clocks stopped and all transmit ports in reset. The receive ports then detect LOC and
stop their clocks, the read side and the transmit FIFO write sides are stopped, and the register file is clocked only
for host accesses and commit transfers. A receive port restarts by itself when bytes arrive again.

The read side runs while any transmit port is out of reset or any receive port is out of reset and not in LOC. While
it is stopped the APS engine still evaluates once a frame, but nothing is committed at position 0, so ``ACTIVE``
[2:0] and ``MASK_*`` keep their values. A host commit is still transferred at once.
