Timing constraints
==================

Lena-ADM is timed at its pins. Every port passes through a pad cell, and every port delay is given against the clock at
its own pin, so the clock's path through its pad and tree counts against the data's path through its pad. One file,
``constraints/lena_adm.sdc``, serves the flow and both sign-off modes, and reads the mode from ``SIGNOFF_MODE``. When
the flow sources it again after clock tree synthesis with ``clock_tree_built`` set, every clock is propagated.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
     - Purpose
   * - ``func``
     - functional periods
     - ``scan_en`` = 0, ``test_mode`` = 0
     - operation
   * - ``shift``
     - 40 ns on every clock, from its own pad
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = 1
     - scan shift at 25 MHz
   * - none (flow)
     - functional periods
     - ``test_mode`` = 0
     - placement, clock tree and repair, so that the shift paths get hold repair too

``rst_n`` is held high in ``shift`` because in test mode it clears every register directly, and the tester keeps it high
while it shifts.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - Relation
   * - ``clk``
     - port ``clk``
     - 7.518 ns
     - asynchronous to all others
   * - ``ref_clk``
     - port ``ref_clk``
     - 12.86 ns
     - asynchronous to all but the forwarded clocks
   * - ``rxe_clk``, ``rxw_clk``, ``rxa_clk``
     - their ports
     - 12.86 ns
     - asynchronous to all others
   * - ``spi_sclk``
     - port ``spi_sclk``
     - 50 ns
     - asynchronous to all others
   * - ``txe_clk``, ``txw_clk``, ``txd_clk``
     - generated on their output ports from ``ref_clk``, inverted
     - 12.86 ns
     - follow ``ref_clk``
   * - ``scan_clk``
     - virtual, in ``shift`` only
     - 40 ns in ``shift``
     - the tester's strobe, in phase with every pad clock

Every clock has a setup uncertainty of 0.25 ns and a hold uncertainty of 0.05 ns. Cells and nets are derated by 5% early
and late. Every input is driven by ``sg13g2_buf_4``. Every output is loaded with 8 pF, and ``spi_miso`` and ``irq_n``
with 10 pF.

Kit figures
-----------

The windows below are exact. The margins that follow them are estimates from the kit's Liberty, taken with the
constraints' driver and loads, one on-chip load on each input pad and no wire. ``T`` stands for the tree between a
clock's root buffer and its register, which only the built tree gives.

.. list-table:: Liberty delays in ns, before derate (rising, falling output)
   :header-rows: 1

   * - Arc
     - Slow corner
     - Fast corner
   * - input pad, ``pad`` to ``p2c``
     - 0.11, 0.75
     - 0.04, 0.31
   * - root buffer ``sg13g2_buf_8``
     - 0.11, 0.16
     - 0.05, 0.06
   * - register ``sg13g2_dfrbpq_1``, clock to output
     - 0.59, 0.55
     - 0.26, 0.25
   * - register setup, hold
     - 0.24, -0.11
     - 0.08, -0.04
   * - clock gate ``sg13g2_slgcp_1``, ``CLK`` to ``GCLK``
     - 0.29, 0.25
     - 0.13, 0.11
   * - 16 mA output pad into 8 pF
     - 4.19, 3.76
     - 1.77, 1.37
   * - 30 mA output pad into 10 pF
     - 4.37, 3.94
     - 1.91, 1.47
   * - 16 mA output pad into 10 pF
     - 4.53, 4.08
     - 1.92, 1.51

Note that the input pad is about seven times slower on a falling edge than on a rising one. Every clock that is used on
its falling edge (the forwarded clocks and the ``spi_miso`` register) pays this difference.

Receive capture
---------------

A receive port's data and frame pulse are valid from 5.8 ns after a rising edge of its line clock at the pins until 1.0
ns after the next one. They are captured on that next edge by registers next to the pads, clocked through the port's own
tree. With ``D`` the data path and ``C`` the clock path, each from its pin to the capture register::

    setup   5.8 + D <= 12.86 + C - 0.25 - setup   so   D - C <= 6.81 - setup
    hold    1.0 + D >= C + 0.05 + hold           so   D - C >= hold - 0.95

Setup has more than 5.5 ns to spare at the slow corner. Hold is the risk. At the fast corner a rising data bit takes
0.04 ns through its pad, so ``C`` must stay under 0.98 ns before derate. The pad and root buffer take 0.09 ns of it,
which leaves about 0.89 ns for ``T``. At the slow corner ``C`` must stay under 1.10 ns, which leaves about 0.88 ns for
``T``. Where the receive tree is deeper, the flow delays the data, which setup easily affords.

Transmit forwarded clock
------------------------

Each transmit port launches its data and frame pulse on the rising edge of ``ref_clk``. It forwards ``ref_clk`` inverted
through its own clock gate and a pad of the same kind as its data, so the forwarded clock rises half a period after the
data change. The board's setup of 5.1 ns and hold of 1.0 ns count from the forwarded edge at its pin. With ``D`` the
data path and ``C`` the forwarded clock path, both from the ``ref_clk`` pin to their output pins::

    setup   D <= 6.43 + C - 5.1 - 0.25                  so   D - C <= 1.08
    hold    D >= 6.43 - 12.86 + C + 1.0 + 0.05          so   D - C >= -5.38

Both paths end in a 16 mA pad into 8 pF, which cancels except for its derate. ``D`` holds the rising input pad, the
register's clock to output and the pad. ``C`` holds the falling input pad, the inverter, the gate and the pad.

.. list-table:: Forwarded clock margins (estimates)
   :header-rows: 1

   * - Check
     - Corner
     - D - C
     - Window edge
     - Margin
   * - setup
     - slow
     - 0.24 + 0.1 T
     - 1.08
     - 0.74 ns with T = 1 ns
   * - hold
     - fast
     - -0.72 - 0.1 T
     - -5.38
     - 4.6 ns

The board therefore samples well inside the window, nearer its setup edge. Before the tree is built the flow gives each
forwarded clock an ideal latency of 5.0 ns, which is ``C`` less the pad and root that its data registers share at the
slow corner. Sign-off times the built tree and never reads that figure.

Host interface
--------------

The host launches ``spi_mosi`` and ``spi_cs_n`` on the falling edge of ``spi_sclk``. They are valid 22 ns after it at
the pins, which is 3 ns before the rising edge that samples them. The interface specification (SPI frame) asks the host
to lower ``spi_cs_n`` 25 ns before the first rising edge, and the constraints take the tighter 22 ns. ``spi_cs_n`` also
releases the asynchronous reset of the shift logic, so its falling edge is timed as recovery against that same rising
edge and is never cut. ``spi_miso`` is launched by a falling-edge register, and the host needs it 18 ns before the next
rising edge, which leaves 7 ns from the falling edge at the pin::

    spi_mosi    D - C <= 3 - 0.25 - setup
    spi_cs_n    D - C <= 3 - 0.25 - recovery       (D through the reset gate and its net)
    spi_miso    C + clock to output + pad <= 7 - 0.25

A falling ``spi_mosi`` takes 0.78 ns through its pad with derate, which leaves about 1.7 ns plus ``C`` at the slow
corner. The recovery check has the same pad and then the reset gate, its net to the 45 shift registers and the recovery
time, about 2 ns in all plus ``C``. ``spi_miso`` is the tight one. At the slow corner with derate the falling edge
through the ``spi_sclk`` pad, the root buffer and the clock inverter takes 1.00 ns, the register 0.62 ns and the 30 mA
pad into 10 pF 4.59 ns. That leaves about 0.5 ns for ``T``, so the register sits next to its pad on a shallow branch of
the ``spi_sclk`` tree. A 16 mA pad would leave 0.37 ns.

Asynchronous pins
-----------------

``fsync`` and ``rst_n`` enter through synchronizers and have no input delay. ``irq_n`` is a level that the host reads at
any time and has no output delay. Each is bounded by ``set_max_delay -ignore_clock_latency`` to one core clock period,
7.518 ns, from its pin or to its pin. ``irq_n`` takes about 5.4 ns from its register through a 16 mA pad into 10 pF at
the slow corner with derate.

Crossings
---------

Every path between two asynchronous clocks is bounded to 7.518 ns by ``set_max_delay -ignore_clock_latency``, and its
hold check is removed by ``set_false_path -hold``. The bound is one period of the core clock, the faster side of every
pair, so the bits of a Gray pointer arrive less than one of their own clock cycles apart. No clock groups or full false
paths are used, so every crossing keeps a bound.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What crosses
     - Scheme
   * - line clocks
     - ``clk``
     - receive FIFO write pointers, FIFO words
     - synchronizer, qualified
   * - ``clk``
     - line clocks
     - receive FIFO read pointers, port soft resets
     - synchronizer, reset
   * - ``clk``
     - ``ref_clk``
     - transmit FIFO write pointers and words, ``TX_OFFSET`` with its toggle, port soft resets
     - synchronizer, qualified, reset
   * - ``ref_clk``
     - ``clk``
     - transmit FIFO read pointers, column requests with their held position and enables
     - synchronizer, qualified
   * - ``spi_sclk``
     - ``clk``
     - request toggle with the held command, address and data
     - synchronizer, qualified
   * - ``clk``
     - ``spi_sclk``
     - response toggle with the held read data
     - synchronizer, qualified
   * - ``fsync``, ``rst_n``
     - all clocks
     - frame sync, chip reset
     - synchronizer, reset

``rst_n`` also reaches the SPI shift logic directly. The host keeps ``spi_cs_n`` high while ``rst_n`` rises, so that
logic leaves reset on the falling ``spi_cs_n``, which is timed as recovery.

Scan
----

The scan stage stitches every register into 24 chains after global placement. Each chain starts at a receive data pin
and lies within one clock, which may be any of the pad clocks, and ends at a transmit data pin through a multiplexer
``u_scan_out_*`` that ``test_mode`` selects. The kit's Liberty gives the scan input ``SCD`` its setup and hold checks
without a condition on the scan enable, so the case analysis on ``scan_en`` alone does not remove them.

.. list-table:: Scan connections by mode
   :header-rows: 1

   * - Connection
     - ``func``
     - ``shift``
     - flow
   * - scan input to chain head (receive data pin to ``SCD``)
     - bounded to 40 ns from the line clock, hold cut
     - 1 to 10 ns against ``scan_clk``
     - hold only, 1.0 ns against the head's own clock
   * - chain link (register to ``SCD``)
     - false path
     - one clock at 40 ns
     - one clock at its functional period
   * - chain end (``u_scan_out_*`` to transmit data pin)
     - closed by ``test_mode`` = 0
     - -1 to 10 ns against ``scan_clk``
     - closed by ``test_mode`` = 0

In ``shift`` every clock runs at 40 ns from its own pad, and the scan pins are timed against ``scan_clk``. The other
inputs and outputs keep their functional clock with the same window, and the asynchronous pins keep their bounds. The
crossing bounds also stay, although the tester drives every clock from one time base. Every register takes its scan
input in ``shift``, so the paths between clocks end on data inputs that are not sampled, and no chain crosses a clock.
Those paths keep the functional bound rather than a hold check between trees that are balanced only within each clock.

In ``func`` no register samples ``SCD`` while ``scan_en`` is held at 0, which is the proof of the false path on the
chain links and of the hold cut at the chain heads. The sign-off's equivalence check proves it on the layout: with
``scan_en`` and ``test_mode`` at 0, the next state of every register of the routed netlist equals that of the
synthesized netlist, which has no scan inputs (run 10, 7,604 of 7,604 registers). The paths from the receive data pins to chain heads in other clocks
are crossings, so they keep a bound, one shift period from the line clocks. It is set from the clocks rather than the
pins, which stay synchronous inputs.

In the flow ``scan_en`` is timed from 0 ns after the core clock edge, with no hold check, because it changes only with
idle tester cycles around capture. ``test_mode`` is held at 0 as in operation. The chain ends that it would select
are timed in ``shift`` only, where the output pad alone covers their hold. Each scan input is given a minimum input
delay of 1.0 ns against every pad clock, and its paths from one clock into another are cut, so that the hold at each
chain head is checked against its own clock as in ``shift``. The tree delays the clock at a head by more than the
tester's 1.0 ns, so the flow's hold repair puts delay in front of the heads.
