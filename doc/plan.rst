Lena-ADM design plan
====================

Lena-ADM is the switch memory and line overhead processor of a two-fiber OC-12 BLSR add-drop line card. It is a
pad-limited chip in IHP SG13G2 with nine two-port SRAMs, about 31,000 standard cells and 87 pads, and it ships in a
100-pin TQFP. Line framers, SERDES and the timing module stay on the board, so every line interface is a framed,
descrambled byte-wide STS-12 stream with a frame pulse and a forwarded 77.76 MHz clock. The behaviour at the pins and
registers is specified in the interface specification. This chapter describes how it is built.

Data flow
---------

Three receive ports (east line, west line, add bus) capture their streams at the pads, cross into the 133 MHz core
through Gray-coded dual-clock FIFOs, check B2 per STS-1, filter K1 and K2 and write every column into their own three
banks. The read side reads all nine banks at one address once per column-time and builds the 36 transmit slots of
that column in one core cycle. Three transmit ports (east line, west line, drop bus) insert K1, K2 and B2, cross to
``ref_clk`` and forward the clock. The APS engine evaluates the ring protocol once per frame, and its page select and
squelch mask are committed at the read of position 0. The register file sits behind an SPI slave.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Instances
     - Clock
     - Contents
   * - ``lena_adm``
     - top
     - all
     - pad cells, ``adm_core``
   * - ``adm_core``
     - ``u_core``
     - all
     - reset synchronizers, root clock gates, units
   * - ``adm_rx_port``
     - ``u_rx_east``, ``u_rx_west``, ``u_rx_add``
     - line clock, ``clk``
     - capture, FIFO, alignment, B2, K filter, alarms, write assembly, slip
   * - ``adm_bank``
     - ``u_bank_e0`` to ``u_bank_a2``
     - ``clk``
     - one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and its capture register
   * - ``adm_read``, ``adm_xbar``
     - ``u_read``
     - ``clk``
     - column requests, column address register, pipeline, crossbar
   * - ``adm_tx_port``
     - ``u_tx_east``, ``u_tx_west``, ``u_tx_drop``
     - ``clk``, ``ref_clk``
     - K insertion, FIFO, B2 insertion, output registers, forwarded clock
   * - ``adm_frame``
     - ``u_frame``
     - ``ref_clk``
     - system frame timing from ``fsync``, transmit timing, column requests
   * - ``adm_aps``
     - ``u_aps``
     - ``clk``
     - SF/SD monitors, BLSR state machine, K-bytes, squelch mask
   * - ``adm_spi``
     - ``u_spi``
     - ``spi_sclk``
     - SPI shift logic and held command
   * - ``adm_regs``
     - ``u_regs``
     - ``clk``
     - register file, staging and live pages, commit, events, interrupt

Switch memory
-------------

Bank ``b`` of a receive port holds STS-1s ``4b+1`` to ``4b+4`` of that port, one byte lane each, for 256 column-times.
The memory is a circular buffer addressed by ``A_rd``, which advances once per column read, while the frame position
``P_rd`` advances with it modulo 810. Because 810 is not a multiple of 256 the address cannot be taken from the
position. A receive port instead writes position ``p`` at ``A_rd + ((p - P_rd) mod 810)``, which is the address at which
the read side will fetch it, so all nine banks are read at one address and need no per-port read pointer.

Read pipeline
~~~~~~~~~~~~~

The read of one column takes five ``clk`` cycles for every bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Placed
   * - 0
     - column address register
     - centre
   * - 1
     - SRAM port B samples the address
     - bank
   * - 2
     - capture register, 32 bits a bank
     - along the bank's pin edge
   * - 3
     - crossbar input register, 288 bits, with each slot's decoded select
     - centre
   * - 4
     - crossbar output register, 36 bytes
     - centre
   * - 5
     - transmit FIFO entry, 12 bytes a port
     - transmit FIFO storage

The SRAM's clock-to-output at the slow corner is 5.32 ns, 5.59 ns with the 5% derate, which leaves about 1.4 ns for
wire and setup to the capture register within the 7.518 ns period after 0.25 ns uncertainty. The capture registers are
therefore placed in regions within about 150 um of each bank's ``B_DOUT`` pins. Edge 2 to 3 is the only flight from a
far bank to the centre, at most about 1.6 mm, and is a plain register-to-register transfer. Edge 3 to 4 is the 38:1
byte select with a fan-out of 36 per source byte. The per-slot code lookup and its decode are done a stage earlier and
registered with the crossbar input, so edge 3 to 4 is a balanced mux tree. There is no room for a sixth stage within the
required five cycles, and none is needed.

A column is requested every column-time (about 20.5 core cycles), so the pipeline holds one column at a time and the
staging of map pages and tables can be transferred between two reads without disturbing a column in flight.

Clocks and resets
-----------------

Every clock has its own pad and its own tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 7.518 ns
     - the core
   * - ``rxe_clk``, ``rxw_clk``, ``rxa_clk``
     - 12.86 ns
     - receive capture and FIFO write side
   * - ``ref_clk``
     - 12.86 ns
     - transmit FIFO read side, transmit overhead, system frame timing
   * - ``spi_sclk``
     - 50 ns
     - SPI shift logic and held command
   * - ``txe_clk``, ``txw_clk``, ``txd_clk``
     - from ``ref_clk``
     - forwarded, inverted ``ref_clk`` gated in each transmit port

The core tree is one tree from the ``clk`` pad on the north edge to eight root clock gates at the die centre: one for
each receive port (its core side and port A of its banks), one for the read side (port B of all banks, pipeline,
crossbar), one for each transmit port's FIFO write side and one for the register file's configuration and staging
registers. The APS engine, SPI handshake, status and event registers, receive FIFO pointer synchronizers and reset
synchronizers stay on the free-running branch. Every gate is the kit's scan clock gate ``sg13g2_slgcp_1`` with
``scan_en`` on its test enable, and drives one local buffer, because the gate can drive only about 0.3 pF.

.. list-table:: Root gate enables
   :header-rows: 1

   * - Gate
     - Enabled while
   * - receive port
     - the port is not in LOC with an empty FIFO, as seen by the synchronizer on the free-running clock
   * - read side
     - any transmit port is out of reset, or any receive port is out of reset and not in LOC
   * - transmit port
     - the port is out of soft reset
   * - register file
     - a host write or a commit transfer is due in that cycle

``rst_n`` asserts every reset asynchronously. Each domain leaves reset through its own two-stage synchronizer
(``adm_reset_sync``), and each port's soft reset bit joins ``rst_n`` ahead of the synchronizers of both sides of its FIFO.
In test mode every synchronizer output is replaced by ``rst_n`` itself. The SPI shift logic is reset asynchronously by
``spi_cs_n`` high, released 25 ns before the first rising ``spi_sclk`` edge, which is a recovery check in timing.

Idle power
~~~~~~~~~~

Idle is a standby card with all receive clocks stopped and all transmit ports in soft reset. The receive gates close
after LOC, the read-side and transmit gates close with the soft resets, and the register-file gate opens only for host
writes. Each transmit port also gates its own ``ref_clk`` side (``u_cg_ref``, the same scan clock gate), opened by the
output of its ``ref_clk`` reset synchronizer, because its 300 flops clocked in reset took about half of the idle power
in the first estimate. What keeps running is the core tree trunk to the gates, the free-running branch, the ``ref_clk`` frame timing and
leakage. The limit is 15% of full-load standard-cell power.

Gates below the root gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers that load on a small share of the cycles sit behind a scan clock gate of their own, below their unit's root
gate, in place of a load enable. Their clock pins are the larger part of their power, and the gate also removes the
multiplexer that held each register.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Opens on
   * - ``u_cg_entry`` in each transmit FIFO, one an entry
     - 4 entries of 97 flops a port, 1,164 in all
     - the write of that entry, one cycle in about 80 while the port runs
   * - ``u_cg_parity`` in each receive frame unit
     - the finished B2 parity, 96 flops a port
     - the frame start, once a frame
   * - ``u_cg_b2`` in each transmit port, behind ``u_cg_ref``
     - the B2 bytes to send, 96 flops a port
     - the transmit frame start, once a frame

Each gate's enable is the load condition that the registers had, so the function is unchanged. The gated registers
get their clock later than their free-running neighbours by the gate and its own subtree, which the clock tree stage
takes out (section Core tree as built), because the data into them come from those neighbours and would otherwise
need hold buffers on every input. The receive FIFOs (8 entries of 9 flops on the line clocks) keep their load
enables, since a gate for nine flops saves little and would add to the line clocks' capture trees.

Core tree as built
~~~~~~~~~~~~~~~~~~

``make clock-report`` (``scripts/clock_report.tcl``) divides the core tree into the branch below each root gate, the
free-running branch and the banks' clock pins, and finds the worst path between each pair of branches. The figures
below are from run 10's routed database (``build/flow/final.odb``), which is the same as run 8's, read with each
corner's own extraction (``build/flow/views/lena_adm_slow.spef`` and ``lena_adm_fast.spef``). Insertion is the late
arrival from the clock pad, and skew is the spread within a row. Run 8's record gives 2.717 ns at most at the slow
corner because it was read with the typical extraction.

.. list-table:: Core clock insertion by branch, run 10 (ns)
   :header-rows: 1

   * - Branch
     - Feeds
     - Sinks
     - Slow min
     - Slow max
     - Slow skew
     - Fast min
     - Fast max
     - Fast skew
   * - ``u_cg_read``
     - ``u_read``, bank capture registers
     - 1,282
     - 2.378
     - 2.671
     - 0.293
     - 1.036
     - 1.204
     - 0.167
   * - ``u_cg_regs``
     - ``u_regs``
     - 2,012
     - 2.358
     - 2.521
     - 0.163
     - 1.011
     - 1.101
     - 0.090
   * - ``u_cg_rx_east``
     - ``u_rx_east``
     - 459
     - 2.337
     - 2.648
     - 0.311
     - 1.007
     - 1.171
     - 0.164
   * - ``u_cg_rx_west``
     - ``u_rx_west``
     - 459
     - 2.356
     - 2.508
     - 0.153
     - 1.031
     - 1.109
     - 0.078
   * - ``u_cg_rx_add``
     - ``u_rx_add``
     - 458
     - 2.482
     - 2.785
     - 0.303
     - 1.090
     - 1.278
     - 0.188
   * - ``u_cg_tx_east``
     - ``u_tx_east``
     - 395
     - 2.505
     - 2.541
     - 0.036
     - 1.059
     - 1.088
     - 0.029
   * - ``u_cg_tx_west``
     - ``u_tx_west``
     - 395
     - 2.582
     - 2.619
     - 0.037
     - 1.102
     - 1.129
     - 0.027
   * - ``u_cg_tx_drop``
     - ``u_tx_drop``
     - 395
     - 2.467
     - 2.504
     - 0.037
     - 1.061
     - 1.088
     - 0.027
   * - free-running
     - ``u_aps``, status and event registers, synchronizers
     - 359
     - 2.329
     - 2.652
     - 0.323
     - 1.004
     - 1.178
     - 0.174
   * - all registers
     -
     - 6,214
     - 2.329
     - 2.785
     - 0.456
     - 1.004
     - 1.278
     - 0.274
   * - bank port A
     - receive branches
     - 9
     - 1.884
     - 2.200
     - 0.316
     - 0.819
     - 0.972
     - 0.153
   * - bank port B
     - read branch
     - 9
     - 1.709
     - 1.775
     - 0.066
     - 0.739
     - 0.801
     - 0.062
   * - all sinks
     -
     - 6,232
     - 1.709
     - 2.785
     - 1.076
     - 0.739
     - 1.278
     - 0.539

Most of the skew is the banks' early clock, and ``flow/cts.tcl`` does not ask for it. The flow gives the tree builder
each branch's tap net, and the tree builder puts the bank clock pins of a net on a tree of their own, two levels without
leaf buffers, beside a register tree of three to seven levels. Its balancing of the two found no timing paths to the
registers (CTS-0179 in ``cts.log``) and added no delay buffers. The flow's own balancing takes the mean over all sinks
of a branch, in which 9 bank pins among 1,291 sinks hardly count. Port B therefore runs 0.77 to 0.83 ns ahead of the
read branch's registers at the slow corner and 0.32 to 0.38 ns at the fast corner, and port A runs 0.42 to 0.62 ns and
0.18 to 0.27 ns ahead of its receive branch.

The offset pays on the read path. In run 10 a bank's clock to ``B_DOUT`` takes about 5.7 ns at the slow corner with
derate and load. With port B's clock at the mean of the read branch's registers, each ``B_DOUT`` path would launch later
by the offset and lose as much setup slack. The table below estimates this from the offset and leaves out the small
change in the common clock path. The offset also gives hold into port A at the fast corner, 0.04 to 0.11 ns, which with
the pins on time would be -0.08 to -0.23 ns before repair. It costs setup into the banks, where 2.37 ns is left at
least, and hold out of them, where 1.48 ns is left at least. A change to the tree builder or its options can remove the
offset, so it must be checked against this table.

.. list-table:: Worst ``B_DOUT`` path of each bank at the slow corner, run 10 (ns)
   :header-rows: 1

   * - Bank
     - Port B early
     - Setup slack
     - With port B on time
   * - ``u_bank_w0``
     - 0.798
     - 1.699
     - 0.901
   * - ``u_bank_w1``
     - 0.816
     - 1.155
     - 0.340
   * - ``u_bank_w2``
     - 0.812
     - 1.753
     - 0.942
   * - ``u_bank_e0``
     - 0.777
     - 1.666
     - 0.889
   * - ``u_bank_e1``
     - 0.789
     - 1.584
     - 0.795
   * - ``u_bank_e2``
     - 0.783
     - 1.707
     - 0.924
   * - ``u_bank_a0``
     - 0.794
     - 1.760
     - 0.966
   * - ``u_bank_a1``
     - 0.767
     - 1.746
     - 0.979
   * - ``u_bank_a2``
     - 0.833
     - 1.786
     - 0.953

The spread among and within the register branches is not deliberate either. The flow's balancing brought the branch
means to between 2.594 and 2.690 ns with placement parasitics (``reports/cts.txt``), and after routing they lie between
2.465 and 2.618 ns at the slow corner. Within a branch the tree builder leaves up to 0.32 ns. This spread costs little
margin. On the worst path between each pair of branches, the clock arrivals at the two ends differ by at most 0.1 ns
against hold at the fast corner, where repair has left 0.069 ns at least. They differ by at most 0.05 ns against setup
wherever less than 1.3 ns is left at the slow corner. The worst setup path between branches runs from the east receive
FIFO's write-pointer synchronizer on the free-running branch to ``u_rx_east/u_frame/position_q[2]`` with 0.366 ns, the
same as the worst setup slack of the sign-off in runs 8 and 10. Its two clocks arrive 0.02 ns apart. It loses about 0.2 ns to the 5%
derate on the 1.7 ns of clock path below the last trunk buffer that its two ends do not share. Paths within a branch
share most of theirs. The root gates' enables are captured at the gates, about 1.5 ns before the registers that launch
them at the slow corner, which leaves 0.86 ns of setup at ``u_cg_rx_east``.

The tree was left as built for release 1.0. The spread costs at most 0.1 ns of hold and 0.05 ns of setup on the paths
where margin is short, and every path passes the sign-off. From release 2.0 the clock tree stage holds the banks' lead
itself and stops when it is lost (below), so that a change of the tree builder cannot take it away unseen.

Core tree from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 changes three things in the tree stage (``flow/cts.tcl``, figures in ``flow/settings/cts.tcl``): the
buffers are sized to their loads, the banks' clock lead has a target that the stage produces and checks, and the unit
clock gates below the root gates (FIFO entries, registers loaded once a frame, the transmit ``ref_clk`` side) are
brought to the arrival of their free-running neighbours. Trunk, split, root gates and local buffers are as before.

*Buffers sized to their loads.* Left to itself the tree builder made every buffer below the taps a ``sg13g2_buf_16``,
leaves included: in release 1.0, 1,524 of them took 18.4 mW internal and 10.0 mW switching power at full load in the
sign-off, a quarter of the chip. A leaf drives at most 8 flops (the kit's fan-out limit, about 25 fF of pins and 20 fF
of wire), which a ``sg13g2_buf_2`` drives with a slew of 0.05 to 0.08 ns at the slow corner. The stage now gives the
tree builder ``-sink_clustering_buffer sg13g2_buf_2``, ``-tree_buf sg13g2_buf_4``, ``-root_buf sg13g2_buf_8`` and
the list ``sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8``, and the fan-out splits use ``sg13g2_buf_4``. After the tree, a
clock buffer whose slew at a load passes 0.15 ns at the slow corner (placement parasitics, ``clock_slew_target``) is
sized up one step a round, up to ``sg13g2_buf_16``, and a load that the largest buffer still leaves slow (a long wire,
as to the transmit line registers beside their pads) gets a ``sg13g2_buf_4`` of its own. A target of 0.13 ns was
tried: it sized up 1,347 buffers, put 402 loads behind buffers of their own and cost 0.8 ns of ``clk`` setup after
repair, so it stays at 0.15 ns. The measured figures are in the tables below.

*The banks' clock lead.* The read path (edge 1 to 2 of the read pipeline) launches at the bank's ``B_CLK`` and ends at
the bank's capture register. At the slow corner, with the 5% derate and the bank pin driven by a buffer of its own
(0.05 ns of slew), ``B_CLK`` to ``B_DOUT`` takes 5.62 ns; the flight to the capture register (a repair buffer, the
capture mux and a buffer) takes up to 1.0 ns on the worst bank, ``u_bank_w1``; and the capture flop's setup is 0.33
ns. That is 6.95 ns of the 7.27 ns that the period leaves after the uncertainty. The clock pessimism removal gives back
about 0.26 ns, and the derate takes about 0.3 ns on the clock path that the two ends do not share, so with the bank
pin on time with its branch's registers the worst read path keeps only about 0.26 ns, and each 0.1 ns of lead adds 0.1
ns to it. The stage's own view of setup is about 0.6 ns better than after global routing (closing notes), and the core's
worst path at sign-off has 0.37 ns.

The target is therefore a lead of **0.80 ns at the slow corner** for every bank clock pin, ports A and B alike,
measured as the mean late arrival of the registers of the pin's branch (gated ones included) less the pin's late
arrival. The window is **0.60 to 1.25 ns** at the slow corner and **0.20 to 0.55 ns** at the fast corner, where the
lead is about 0.42 of the slow one. The lower end keeps the worst read path at about 0.86 ns of setup after the tree,
which leaves the 0.6 ns that global routing takes and the core's margin; it also keeps hold into port A at the fast
corner positive without repair (0.10 to 0.21 ns with the lead, -0.10 to -0.25 ns with the pins on time). The upper end
bounds what the lead costs: setup into port B (address and enables from the centre), 1.99 ns at least with the lead at
0.8 ns, hold out of the banks at the fast corner, 1.36 ns at least, and setup into port A, 3.76 ns at least, each lose
the lead's excess one for one.

The routed layout has a longer lead than the stage builds: in run 18 the stage left 0.74 to 0.88 ns on placement
parasitics, and the sign-off's slow extraction gave 1.00 to 1.11 ns, since the registers' leaf nets gain more delay from
routing than the short net from a bank's own buffer to its pin. The upper end was 1.00 ns until then, and ``make
clock-report`` failed run 18 on eight pins for it. It is 1.25 ns from run 19 on, from run 18's routed
paths at the slow corner with the sign-off's parasitics (an own STA run, not the sign-off): at leads of 1.00 to 1.11 ns,
setup into port B (``u_bank_a0`` ``B_MEN``) kept 1.48 ns, the read path 1.29 ns (``u_bank_e1``), hold into port A at the
fast corner 0.08 ns and hold out of the banks 1.33 ns there. At 1.25 ns setup into port B would keep about 1.3 ns; the
fast corner's window is unchanged. The stage still builds for 0.80 ns, so that the routed lead lies near the middle.

The stage produces the lead instead of inheriting it. The bank clock pins stay out of the tree builder, which gave them
a tree of their own with long wires and no leaf buffers (0.8 ns of slew at the pins), and whose lead over the registers
followed from the buffer sizes: with the sized buffers it fell to 0.55 ns. Each pin gets a ``sg13g2_buf_2`` beside it,
fed by a ``sg13g2_buf_8`` that is hung on the branch's register tree one level above the leaf of the register nearest
the bank and sits beside the driver of the net that it is hung on, so that the register tree sees one input and a
short wire and the feed drives the long one. Once the branches are balanced, the feed moves up the register tree, past
the tap's local buffer and the balancing buffers up to the root gate's output where it must (the receive branches'
trees are too shallow for 0.8 ns below the tap), until the pin is early, and ``sg13g2_buf_1`` cells go ahead of it (or
come out again) until the lead is within 0.10 ns of the target (``bank_lead_tolerance``). After repair the stage
writes each pin's lead into ``reports/cts.txt`` and stops with an error when one lies outside the slow corner's window,
so that no ``cts.odb`` is written. ``make clock-report`` measures the lead at both corners and fails outside either
window (``FAIL clk: bank lead``); its selftest case ``tests/cases/clock_bank_lead_lost.tcl`` puts two delay cells ahead
of ``u_bank_w1``'s port B and must be rejected at both corners, and ``tests/cases/clock_port_a_end_lowered.tcl``
brings port A's own upper end down to 0.61 ns, so that the report must name port A pins against it at the slow corner.

*Unit clock gates.* Each gate below the root gates with more than one load gets a tree of its own from the tree builder,
which hangs the gate on a shallow tree of its own beside the registers of the parent tree and does not balance the two:
in the first netlist with the FIFO entry gates, a transmit FIFO entry's 96 registers arrived 0.43 to 0.66 ns after the
34 free-running registers of their branch, a transmit ``u_cg_ref`` gate's 222 registers 1.1 to 1.8 ns after the 117
free-running ones of ``ref_clk``, and the flow's repair put 1,553 hold buffers in (630 in release 1.0). The data into
those registers come from free-running registers of the same branch, so the stage now brings each gate matching
``u_core/u_rx_*u_cg_*/u_cell`` or ``u_core/u_tx_*u_cg_*/u_cell`` (not the root gates, and not the forwarded clocks'
gates, which have one load) to within 0.06 ns (``gate_tolerance``) of the mean of the free-running registers on its
parent tree: a late gate's ``CLK`` moves up the parent tree; where it is at the top of that tree and still late, the
free-running subtrees below the top are delayed instead, by the latest gate's offset; an early gate gets ``sg13g2_buf_1``
cells ahead. Gates are aligned before the banks, and once more after the forwarded clocks' inverters have joined the
transmit gates' nets. ``reports/cts.txt`` lists each gate's difference before and after, the levels it moved and its
buffers, and again after repair.

The figures below compare the stage of ``main`` at 33a6756 with this one, both on the integrator's placed database of
the netlist with the FIFO entry gates (``/var/cache/lena-adm/build/flow/place.odb`` of 07:28, 32 clock gates), and the
release 1.0 tree (``r16_build/flow/cts.odb``) for reference. Power is one OpenROAD session on each ``cts.odb``: the
typical Liberty set of ``flow/settings/common.tcl``, the flow SDC with the tree built, ``estimate_parasitics
-placement``, every pin of a clock net at its clock's full activity (2 transitions a period, every gate open) and the
tool's default activity elsewhere, then ``report_power -corner typ``. Its absolute figures lie above the sign-off's
(placement parasitics, default data activity); the difference is the point.

.. list-table:: Clock tree power and cells at the typical corner, tree stage (mW)
   :header-rows: 1

   * - Tree
     - Clock internal
     - Clock switching
     - Clock total
     - Sequential total
     - Clock buffers by master
   * - release 1.0 (release 1.0 netlist)
     - 29.8
     - 16.9
     - 46.8
     - 101.4
     - 1,525 buf_16 (1,058 leaves), 12 buf_8, 62 buf_2
   * - this stage, release 1.0 netlist
     - 9.1
     - 13.3
     - 22.4
     - 100.6
     - 106 buf_16, 326 buf_8, 158 buf_4, 1,088 buf_2 (1,009 leaves), 28 buf_1
   * - 33a6756 stage, gated netlist
     - 32.7
     - 18.5
     - 51.2
     - 102.8
     - 1,669 buf_16 (856 leaves), 12 buf_8, 69 buf_2
   * - this stage, gated netlist
     - 12.0
     - 14.9
     - 26.9
     - 102.8
     - 141 buf_16, 524 buf_8, 307 buf_4, 887 buf_2 (797 leaves), 50 buf_1

.. list-table:: Slack after the stage's repair, placement parasitics (ns, ``reports/cts.txt``; TNS 0 everywhere)
   :header-rows: 1

   * - Clock
     - 33a6756 setup WNS
     - 33a6756 hold WNS
     - this stage setup WNS
     - this stage hold WNS
   * - ``clk``
     - 2.103
     - 0.195
     - 2.204
     - 0.155
   * - ``ref_clk``
     - 7.603
     - 0.140
     - 6.368
     - 0.379
   * - ``rxe_clk``, ``rxw_clk``, ``rxa_clk``
     - 8.776, 9.476, 9.321
     - 0.507, 0.438, 0.441
     - 8.734, 9.465, 9.339
     - 0.513, 0.440, 0.443
   * - ``spi_sclk``
     - 0.302
     - 0.385
     - 0.398
     - 0.371

On the release 1.0 netlist (``r16_build/flow/place.odb``) this stage leaves, against release 1.0's ``reports/cts.txt``,
``clk`` at 1.709 and 0.246 ns (1.808 and 0.314), ``ref_clk`` at 5.676 and 0.170 (6.561 and 0.152), ``spi_sclk`` at 0.461
and 0.327 (0.439 and 0.351) and the receive clocks within 0.02 ns, with 515 hold buffers (630) and the banks' lead at
0.718 to 0.890 ns slow. Several worst slacks are thus a little lower than before though all are positive with no TNS;
the largest loss, ``ref_clk`` setup, has 5.7 ns left in a 12.86 ns period.

Before repair the gated netlist's hold TNS was -164.0 ns on ``clk`` and -49.2 ns on ``ref_clk`` with the old stage, and
-4.8 and -4.7 ns with this one; repair put in 1,553 hold buffers then and 878 now. ``clk``'s hold WNS after repair is
lower (0.155 against 0.195 ns) but above the repair's margin of 0.1 ns. With ``make clock-report`` on the stage's
database (placement parasitics), the core clock's insertion is at most 3.174 ns at the slow corner (3.317 before,
limit 3.5) and 1.551 ns at the fast corner, and the banks' lead 0.739 to 0.880 ns slow and 0.261 to 0.431 ns fast (0.452
to 0.792 and 0.198 to 0.371 before, when ports A of all nine banks fell below the window). The worst read path keeps 1.05
ns of setup at the slow corner (``u_bank_w1``; the others 1.35 to 1.93). The slew at registers' clock pins at the typical
corner is below 0.10 ns at 99% of them; the worst, 0.48 ns at the transmit line registers beside their pads, is a
placement estimate that the old tree showed too (0.55 ns) and that run 10's sign-off, routed, put at 0.106 ns.


Fast grade
~~~~~~~~~~

Release 3.0 is release 2.0's function and die sold in two grades: every die is signed off at the standard grade
(7.518 ns) and the same layout at the fast grade (6.430 ns, the 155.52 MHz of a timing module, twice the reference).
The flow closes at the fast grade (``core_period_ns`` in ``flow/settings/common.tcl``, which placement, every repair and
the ECO rounds read through the SDC), with the standard grade's 0.25 ns setup and 0.05 ns hold uncertainty, 5% derate
and corners, so every core path keeps 1.088 ns more at the standard grade. The bounds on the crossings between ``clk``
and the other clocks are one period of the grade's core clock. Each sign-off configuration gives its own period to the
SDC (``CORE_PERIOD``), and the own checks that depend on it run at both periods.

*Core clock range.* A receive port reads at most one byte from its FIFO in each ``clk`` cycle, and every other unit
needs fewer core cycles in a column-time than the 12 that a port needs for its column, so the slowest period that still
carries the three streams is the line clock's 12.86 ns divided by 1 plus the largest frequency offset of ``clk`` above
the line clocks: 12.858 ns for an oscillator within 100 ppm. No rule of the function depends on the ratio of the core
and line periods or on their phase. The locked cases are computed for 7.518 ns, and four of them fail at other periods (three at 6.430
ns) because their stimulus or expected bytes hold only at that ratio (run 24's record gives each cause). The range from
6.430 ns to 7.600 ns, both grades with margin, is therefore checked by cases computed for each period (verification,
section Core clock range).

*Budgets at 6.430 ns.* After 0.25 ns of uncertainty 6.18 ns remain, against 7.27 ns at the standard grade.

.. list-table:: Read pipeline at the fast grade
   :header-rows: 1

   * - Edge
     - Path
     - Budget
   * - 0 to 1
     - column address and enables from the centre to port B, up to 1.6 mm
     - 6.18 ns less the bank's lead, for the flight and the SRAM's setup
   * - 1 to 2
     - SRAM read to the capture register, within 150 um
     - 6.18 ns plus the lead, less 5.59 ns of clock-to-output with the derate: 0.59 ns plus the lead for wire and setup
   * - 2 to 3
     - capture register to the crossbar input at the centre, up to 1.6 mm
     - 6.18 ns, a plain transfer
   * - 3 to 4
     - crossbar select, 38:1 with a fan-out of 36 a source bit
     - 6.18 ns
   * - 4 to 5
     - crossbar output to the transmit FIFO entry
     - 6.18 ns, a plain transfer
   * - elsewhere
     - root gate enables (the register file's from the read side's position), clocked at the root gate about 1.3 ns
       before the registers
     - 6.18 ns less the gate's early clock, about 4.9 ns

Edge 1 to 2 needs 0.33 ns of setup and up to 1.0 ns of wire after the SRAM, so the bank's clock pin must lead by about
0.8 ns. The lead that the tree stage builds comes out about 0.25 ns longer when routed (runs 18 and 19), and the
feed of a far bank reaches about 0.9 ns as built below its root gate, so the stage's target rises from 0.80 to 0.85 ns
and the routed lead lies near 1.05 to 1.15 ns. Edge 0 to 1 pays for the lead: release 2.0 kept 1.48 ns there at 7.518
ns with routed leads of 1.00 to 1.11 ns, which leaves about 0.3 ns at 6.430 ns with the higher lead, and port A's
paths keep more than 2.5 ns. Port A only writes, so its lead costs setup into the bank and no hold out of it, and its
write paths kept 3.1 ns or more at 6.430 ns with routed leads up to 1.30 ns (run 30). ``make clock-report`` therefore
holds port A's routed lead to 1.60 ns at the slow corner, which keeps at least 2.8 ns on those paths, and port B to
ends of its own at each grade (below). The stage's window (0.60 to 1.25 ns slow, 0.20 to 0.55 ns fast) stays as it
is, because the stage judges the lead as built, which is shorter than routed.

*Port B's lead window.* Port B's lead moves its paths one for one. At the slow corner the read path out of the bank
(edge 1 to 2) gains it and setup into the bank (edge 0 to 1) loses it. At the fast corner hold into the bank gains it
and hold out of the bank loses it. Each end of port B's window is the routed lead at which run 31's worst path of its
kind would have no slack, moved inward by the difference that run 30's layout showed on the same path and rounded
inward to 0.05 ns. The lead at no slack is the report's "on time" slack of the pin in
``clock_branch_paths_slow.txt`` or ``clock_branch_paths_fast.txt`` with its sign reversed for the paths that gain the
lead, read on ``final.odb`` with the sign-off's extraction of each corner. Setup moves with the period one for one, so
at 7.518 ns the slow ends start from leads 1.088 ns further out (-0.470 and 2.854 ns on run 31). Hold does not depend
on the period.

.. list-table:: Port B's lead window (routed lead, ns)
   :header-rows: 1

   * - End
     - Worst path
     - No slack, run 31
     - No slack, run 30
     - End at 6.430 ns
     - End at 7.518 ns
   * - slow, lower
     - ``u_bank_e1`` read, ``B_DOUT`` to ``capture_q``
     - 0.618
     - 0.696
     - 0.70
     - -0.35
   * - slow, upper
     - ``u_read`` ``valid_q[0]`` to ``u_bank_e0`` ``B_MEN``
     - 1.766
     - 1.818
     - 1.70
     - 2.80
   * - fast, lower
     - hold, ``u_read`` ``address_q[1]`` to ``u_bank_a2`` ``B_ADDR[1]``
     - 0.200
     - 0.210
     - 0.25
     - 0.25
   * - fast, upper
     - hold, ``u_bank_a0`` ``B_DOUT`` to ``capture_q``
     - 1.750
     - 1.772
     - 1.70
     - 1.70

The figures agree with the kit's Liberty. On ``u_bank_e1`` at the slow corner ``B_CLK`` to ``B_DOUT`` takes 5.62 ns
(5.35 ns in the slow Liberty at 0.06 ns of clock slew and 30 fF, with the 5% derate), the capture mux and a buffer 0.57
ns and the capture flop's setup 0.31 ns, 6.50 ns against the 6.18 ns that 6.430 ns leaves after uncertainty. The clock
pessimism removal gives back 0.22 ns, and the capture register's early clock comes 0.53 ns before the late mean of its
branch, so the path keeps about -0.62 ns with the pin on time. Into port B, ``u_bank_e0``'s ``B_MEN`` is reached 4.00 ns
after the read side's register is clocked, across eight buffers from the centre, and needs 0.37 ns of setup. At the fast
corner ``u_bank_a2``'s address register drives ``B_ADDR`` directly, 0.18 ns after its clock against a hold of 0.27 ns,
and ``B_CLK`` to ``B_DOUT`` takes 1.79 ns (1.88 ns in the fast Liberty, less the 5% early derate). Hold out of the banks
does not bind: the fast lead is about 0.42 of the slow one, so a fast lead of 1.70 ns would go with a slow lead of about
4 ns, far above the slow upper end. At 7.518 ns the read path needs no lead, and the negative lower end lets the pin
come up to 0.35 ns after its registers, which the fast corner's lower end does not allow in practice.

``make clock-report`` runs at the period of the grade (``GRADE=155`` for the fast grade, ``CORE_PERIOD`` to the SDC),
takes port B's ends by the core clock's period (``bank_lead_window_port_b`` in ``flow/settings/cts.tcl``) and fails at a
period that has none. ``make signoff`` runs it at both grades on the routed database. On the tree stage's database it
judges the lead as built. On run 31 that was 0.01 to 0.32 ns shorter than routed at port B at the slow corner, so a
built lead above the slow lower end stayed above it when routed, while an upper end is met with less margin than the
built lead shows. At the fast corner the two differ both ways (``u_bank_a2`` 0.05 ns longer as built). Run 31's port B
leads, 0.817 to 1.248 ns slow and 0.359 to 0.523 ns fast routed and 0.771 to 0.933 ns and 0.270 to 0.408 ns as built,
lie within both grades' windows. The self-test case ``tests/cases/clock_port_b_end_raised.tcl`` raises port B's lower
end at the slow corner to 1.24 ns at both grades, and the report must then name port B pins against it.

On release 2.0's own layout (the repair round of a reference build of its commit, timed at 6.430 ns with ``make
path-classes``) the read pipeline's SRAM edges met 6.430 ns, and what failed was the crossbar select (13 endpoints,
-0.561 ns), the register file's root gate enable from the read side's position (-0.661 ns), 39 register-file endpoints
(-0.148 ns) and one receive register (-0.071 ns). Each was built for 7.518 ns: the select's fan-out trees and the
enables' logic were buffered and sized by repairs that stopped at 7.518 ns. Synthesis maps for area (its ABC script
takes no delay target), so its netlist is release 2.0's at either period, and the fix is the target of placement, the
tree stage's repair, the global-route repair, the repair round and the ECO rounds, and not the RTL: a second copy of the crossbar input register would add 288 scan flops (about 18,400 um2),
and the die rule leaves about 14,300 um2 of cells below the 2,594 um outline. The root gate enables keep their one cycle. Run 26 showed the register file's root gate enable as the last miss
(-0.094 ns), and the compare of the position with 0 behind ``frame_commit`` is now registered beside the position,
which gives the same commit cycle. The enable's reset term then missed by 0.020 ns (run 27). On that path the gate
that makes the enable, a ``sg13g2_nand3_1`` with no larger size, drove the 147 fF wire to the root gate by the trunk
and took 1.59 ns, which no repair mends by sizing. The slow functional ECO round therefore puts a ``sg13g2_buf_8``
beside the driver of every root gate enable that lies more than 100 um from its gate (all eight root gates
on attempt 3's layout). The same holds for any gate with no larger size on a failing path: where its output slew
passes 1.0 ns at the slow corner, the round puts a ``sg13g2_buf_8`` beside it and repairs again (run 32: a
``sg13g2_nand4_1`` on the 116 fF wire of the east receive write address).

Slew and capacitance at the routed pins are mended after the ECO rounds' last detailed route, which draws anew the
nets that those rounds judged without parasitics. The limits round extracts the routed database at the slow corner
with the sign-off's capacitance scale and 5% more, sizes up within its family the driver of every pin over a limit
(else it puts a buffer before part of the loads), routes again the changed nets and any net whose extraction is in
pieces, and extracts the result once more for its report. Clock nets and held cells are left as they are.
With both changes, and the setup guard that the limits round gained after run 29, the fast grade meets 6.430 ns (run
30: +0.171 ns of setup at the slow corner, hold +0.048 ns). The floorplan is unchanged. Run 24's record gives the
failing paths of release 2.0's routed layout at 6.430 ns by class, and the closure runs' record each class before and
after.

Floorplan
---------

The die is square, the smallest that holds both the pad ring at minimum pitch and the core at 48% starting utilization.
The pad-limited side is 24 pads of 80 um, the I/O fillers beside the supply pads, two 180 um corners and two 140 um
offsets for the bond pad and seal ring. The core side follows from the synthesized standard-cell area with scan flops
plus the nine banks (96,267 um2 each, 866,400 um2 in all) over 48%. The die side is fixed at RTL freeze from the frozen
netlist, and the flow computes it from the netlist on every run. The current figures are in the run records.

Eight banks line the core edge two per side with their pins facing the centre, and the ninth sits south of the centre.
Positions scale with the core side.

.. list-table:: Banks (core of 1,840 um)
   :header-rows: 1

   * - Bank
     - Owner, STS-1s
     - Lower-left corner (um)
     - Pin edge faces
   * - ``u_bank_w0``, ``u_bank_w1``
     - west 1-4, 5-8
     - (0, 180), (0, 957)
     - east
   * - ``u_bank_e0``, ``u_bank_e1``
     - east 1-4, 5-8
     - (1703, 180), (1703, 957)
     - west
   * - ``u_bank_w2``, ``u_bank_e2``
     - west 9-12, east 9-12
     - (180, 1703), (957, 1703)
     - south
   * - ``u_bank_a0``, ``u_bank_a1``
     - add 1-4, 5-8
     - (180, 0), (957, 0)
     - north
   * - ``u_bank_a2``
     - add 9-12
     - (569, 420)
     - north

The crossbar and column address registers sit at the centre. Each receive port's core side and each transmit port's
FIFO sit between their pads' edge and the centre, the add and drop logic in the band between the south banks and
``u_bank_a2``, and the SPI slave, registers, APS engine and frame timing in the north band. Banks have a 10 um halo on the
pin edge and 20 um elsewhere.

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5, and power on TopMetal1 and TopMetal2 with Metal1 rails. Each bank's ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins run on Metal4 across its short side. On the north and south banks they are vertical and
are crossed by horizontal Metal5 stripes. On the east and west banks they are horizontal and are crossed by vertical
TopMetal1 straps through stacked vias, which leaves Metal5 over those banks free for the east-west pad signals. The grid
is fed only from the four core supply pads of each rail, and the static IR drop limit is 3% of the supply (36 mV) on each
rail.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - receive capture
     - data valid 5.8 to 13.86 ns after a rising line clock at the pins, captured on the next rising edge by a local
       tree at the pads. Data path minus clock path must lie between -1.0 ns plus hold and 7.06 ns minus setup. Hold is
       the risk.
   * - transmit
     - the forwarded clock is the inverted ``ref_clk`` leaving at the same kind of leaf as the data, so the board samples
       mid-window. Data path minus clock path must lie within -5.4 and +1.33 ns at every corner.
   * - SPI
     - ``spi_mosi`` arrives 22 ns after the falling edge and is sampled 25 ns after it, which leaves 3 ns for pad and tree
       skew. ``spi_miso`` has 7 ns from the falling edge through the pad into 10 pF. A 16 mA pad takes 4.27 ns of it at
       the slow corner, so the 30 mA pad is used.
   * - core insertion
     - pad 0.16 ns, trunk to centre 0.6 ns, split to the gates 0.2 ns, root gate 0.26 ns, buffer after each gate 0.2 ns,
       four fan-out-8 levels 1.3 ns: 2.86 ns with derate against the 3.5 ns limit, leaving about 0.6 ns.
   * - read path
     - 5.59 ns SRAM plus 1.4 ns to capture, one cycle of flight, one cycle of select
   * - IR drop
     - 36 mV on ``VDD`` and on ``VSS``, about 100 mW at the typical corner through four pads a rail (an estimate)

Sizing
------

``N_PAGES`` map pages of 36 six-bit codes are held in flops with one staging page. Autonomous switching needs a page for
each of the four APS states, so ``N_PAGES`` is at least 4. It is set between 4 and 8 to bring the synthesized cell count
nearest to the planned 31,000 cells, and if 4 pages already exceed that, the planned size is corrected instead. The
choice and the counts are recorded with the first synthesis in the run records. Four pages gave 40,543 logic cells, so
``N_PAGES`` is 4 and the planned size is corrected to about 41,000 logic cells. The specification's limit of 62,000
cells is a ceiling, twice the first estimate, since synthesis settings alone move the count by half.

Release 2.0 carries release 1.2's function at its RTL freeze (commit ``677ef46``): 39,427 standard cells with scan
flops (783,155 um2) and the nine banks give the rule a side of 2,586 um, inside the 2,594 um outline that the package
fixed at release 1.0, so the die stays at 2,594 um and the core at 48% is centred in it. The spare cells do not count
in the starting utilization. They are placed after global placement in the free part of the rows, as a reserve for
later metal-only changes, like the clock tree and the repair buffers that also come after the floorplan, and the rule
sizes the core for the netlist's own logic. The 80 clusters of the spare stage (1,920 cells with their ties, about
30,000 um2) raise the starting figure to about 48.9%; counted in, they would ask for a die of about 2,601 um.

Standard-cell views
~~~~~~~~~~~~~~~~~~~

The flow and the sign-off time the standard cells with the kit's Liberty, revision 0.1.4, at every corner. The flow
platform's copy is revision 0.1.3, which release 1.0 was signed off with. Release 1.0's routed database loses 0.111 ns
of setup at the slow corner and 0.017 ns of hold at the fast corner with the newer revision, and reads about 0.6 mW
more, but the newer revision is the kit's own characterisation, which the flow's reports and the sign-off now share.
