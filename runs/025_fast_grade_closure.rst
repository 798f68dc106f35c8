Runs 25 to 27: closing the fast grade
=====================================

Release 3.0's flow closes at the fast grade: the flow's core period is 6.430 ns, so placement, the tree stage's
repair, the global-route repair, the repair round and the ECO rounds all time ``clk`` at 6.430 ns, with the standard
grade's uncertainty, derate and corners. Synthesis maps for area and gives release 2.0's netlist at either period.
Each attempt below is judged by the fast grade's sign-off timing, ``signoff run signoff/lena_adm_155.toml``.

Attempt 1: the period and the banks' lead (run 25)
--------------------------------------------------

Run 25 is a clone of ``c6242d2`` with the flow's period at 6.430 ns and the repair round of ``2ae5caf``, taken to GDS
with ``make gds THREADS=4 ROUTE_THREADS=4``. Its first tree stage, with a lead target of 1.10 ns and a window from
0.90 ns, stopped: the feed of a far bank reaches only 0.76 to 0.95 ns as built below its root gate.

.. code-block:: text

   Error: cts.tcl, 1083 bank clock lead outside 0.90 to 1.25 ns at the slow corner: u_core/u_bank_a0/u_sram/B_CLK 0.893 ns,
   u_core/u_bank_e0/u_sram/A_CLK 0.861 ns, ..., u_core/u_bank_w0/u_sram/B_CLK 0.759 ns, ...

With the target at 0.85 ns and release 2.0's window the run went through. Setup of ``clk`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - tree stage, after repair, placement parasitics
     - +0.018
     - 0
   * - global route, after repair
     - -0.053
     - -0.175
   * - repair round, extracted (nominal)
     - +0.028
     - 0
   * - ECO rounds, ``func`` slow before and after (capacitance times 1.12)
     - -0.420, +0.254 (new nets without parasitics)
     - -0.7, 0
   * - sign-off, ``func`` slow
     - **-0.792**
     - -3.631

The sign-off's ``slack`` check (``--only slack,clocks,electrical``) failed on 11 of 8,257 endpoints, all crossbar
outputs; ``clocks`` and ``electrical`` passed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 175 s
           fail setup/func/slow_1p08V_125C: -0.79219 ns (at least 0), u_core/u_read/u_xbar/source_q[225]$_DFF_PN0_/Q
           to u_core/u_read/u_xbar/column_q[153]$_DFF_PN0_/D; 11 of 8257 endpoints miss, by 3.631

``make path-classes GRADE=155`` on the final database with the sign-off's slow parasitics puts every endpoint under
0.1 ns in one class, ``read:select`` (17 endpoints, -0.792 ns, TNS -3.631 ns). Ten of the eleven failing endpoints
hang on one crossbar input bit, whose fan-out tree to its 36 loads is a chain of ``sg13g2_buf_1``:

.. code-block:: text

   Fanout   Cap   Slew   Delay   Time
        2  0.160  0.827  0.944   4.321 v u_core/u_read/u_xbar/source_q[225]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2  0.156  0.807  0.869   5.190 v fanout29840/X (sg13g2_buf_1)
        8  0.241  1.239  1.184   6.375 v fanout31320/X (sg13g2_buf_1)
        8  0.122  0.632  0.901   7.275 v place26907/X (sg13g2_buf_1)

The repairs had sized these trees for loads that they saw smaller (the ECO round's own view read -0.420 ns at its start
and +0.254 ns after it), and three weak buffers in a row cost about 3 ns of the 5.3 ns path.

Attempt 2: no ``sg13g2_buf_1`` in the repairs (run 26)
------------------------------------------------------

The repairs now leave ``sg13g2_buf_1`` out (``dont_use_cells`` in ``flow/settings/common.tcl``, commit ``afe8fa8``), so
every fan-out tree that they build starts from ``sg13g2_buf_2``. The clock stages, which place their own
``sg13g2_buf_1`` cells by name, are not affected, and synthesis gives the same netlist. Before the run, the change was
tried on run 25's final database in a scratch session (an own STA with the sign-off's slow parasitics, not the
sign-off): swapping each ``sg13g2_buf_1`` with more than three loads for a ``sg13g2_buf_4``, with the wires left as
they were, took the path above from -0.792 to +0.375 ns and left no failing endpoint. That is an estimate, since the
wires of the larger cells' pins and hold at the fast corner were not redone.

Run 26 is ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` of ``afe8fa8`` in a new clone with an empty
``build/``, release 3.0's RTL with ``REVISION`` 0x0030 and its flow. The crossbar select passes at 6.430 ns, and one
path is left, the register file's root gate enable:

.. code-block:: text

   SIGNOFF FAIL lena_adm (not signed off): 26 passed; failed: parasitics, electrical; open: routing; ...
   SIGNOFF FAIL lena_adm_155 (not signed off): 21 passed; failed: parasitics, slack, electrical; open: bench, coverage, mutants, gatesim, routing; ...
   fail setup/func/slow_1p08V_125C: -0.094476 ns (at least 0), u_core/u_read/position_q[45]$_DFFE_PN0P_/Q to
   u_core/u_cg_regs/u_cell/GATE; 1 of 8257 endpoints miss, by 0.09448 ns in all

.. list-table:: Setup at 6.430 ns by class, ``func``, slow corner, sign-off
   :header-rows: 1

   * - Class
     - Release 2.0's layout (run 24)
     - Attempt 1 (run 25)
     - Attempt 2 (run 26)
   * - read pipeline: address, SRAM read, flight, FIFO entry
     - met
     - met
     - met
   * - crossbar select
     - 48, -0.731, -9.582
     - 11, -0.792, -3.631
     - met
   * - root gate enables
     - 2, -0.606, -0.679
     - met
     - 1, -0.094, -0.094
   * - register file
     - 205, -0.475, -43.275
     - met
     - met
   * - receive ports, APS
     - 8, -0.443, -1.596
     - met
     - met

Each cell gives the failing endpoints, WNS and TNS in ns. Both sign-offs also failed two checks that release 2.0 passed
in runs 19 and 23 and that the flow's own reports did not show before the last detailed route of the ECO rounds:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 52819 loaded nets have no or partial parasitics (unrouted or open?): spare_frame_0_low_0
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_bank_w0/u_sram/B_ADDR[0] 0.8776 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core/u_read/u_xbar/source_q[211]$_DFF_PN0_/Q 315.3 fF
   (at most 300), _40074_/Y 304.5 fF (at most 300)

The address bit of the far bank ``u_bank_w0``'s port B is driven by a ``sg13g2_buf_2`` fan-out buffer of the ECO
rounds at the centre, with nine loads and about 1.1 mm of wire (0.653 ns at its output, 0.878 ns at the pin); run 24
had the same kind of miss on ``B_ADDR[1]`` (0.635 ns). The flow's own STA on the final database with its view of the
slow corner shows the same three pins, so the misses arise in the ECO rounds' last route, after their last check. The
tie net of the spare cluster has wires, and LVS passes, so the net is connected in the GDS; why the extraction finds
it partial was not found.

.. list-table:: Release 3.0 (run 26) at both grades, sign-off
   :header-rows: 1

   * - Figure
     - Standard grade (7.518 ns)
     - Fast grade (6.430 ns)
   * - Setup, slow (core clock)
     - +0.168 ns (``spi_miso``; +0.994 ns)
     - -0.094 ns (root gate enable)
   * - Hold, fast corner
     - +0.047 ns
     - +0.047 ns
   * - Full-load power, typical
     - 106.36 mW (goal at most 117.4)
     - 111.03 mW (measured)
   * - Static IR drop
     - 0.45%
     - 0.52%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - Standard-cell area, wire length
     - 963,775 um2, 4.380 m
     - the same layout
   * - Cells in synthesis
     - 37,244
     - the same netlist

Own checks on run 26's database: reset-x, read-latency (5 cycles at both periods), range-assert (45 runs), die-rule
(2,594 um, 8.02 um over the rule's side), scan-shift (24 of 24 chains), spare-check (82 clusters, lowest share 92.7%),
signal-layers and fill-rules passed (the last two run by hand after ``make checks`` had stopped). idle-power at both
grades and clock-report failed before measuring, because the net ``spare_frame_0_low_0`` is missing from the views'
extracted parasitics:

.. code-block:: text

   FAIL idle-power: 9 cell outputs have no net in lena_adm_typ.spef, first spare_frame_0_tie_18/L_LO
   Error: clock_report.tcl, 25 9 cell outputs have no net in lena_adm_slow.spef, first spare_frame_0_tie_18/L_LO

``make reports`` stops on the same net, so the timing and power reports of both grades were not renewed.
revision-ties found the four pairs of ``REVISION`` ties with every minor bit tied low (minor number 0). The pad list and bonding diagram were made again from run 26's database (87
wires, none crossing) and are unchanged, and the layout picture is run 26's (``make picture-routed``).

Leaving ``sg13g2_buf_1`` out of the repairs added 20,274 um2 of standard-cell area against run 24 (943,501 um2); the
synthesized netlist and so the die rule are unchanged.

Attempt 3: the commit compare registered (run 27)
-------------------------------------------------

The last miss is the compare of the column address register's position with 0, which becomes ``frame_commit`` and
opens the register file's root clock gate; that gate sits at the top of the tree, about 1.3 ns earlier than the
registers. Attempt 3 registers the compare beside the position (``position_zero_q`` in ``rtl/adm_read.sv``, set
to 1 by reset as the position's 0 is), so the enable starts at a flop. The function is the same cycle for cycle: the
bench passed 20 of 20 items and ``make range-assert`` 45 of 45 runs on it. It was taken to GDS in a clone of its own
(branch ``attempt3``, not merged) beside run 26's sign-off.

The clone ran ``make gds THREADS=4 ROUTE_THREADS=4`` and then the fast grade's ``slack``, ``electrical`` and
``parasitics`` checks alone:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 92 s
   FAIL  electrical   17 of 19 items passed, 92 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_read/u_xbar/source_q[285]$_DFF_PN0_/Q 332.4 fF (at most 300)
   FAIL  slack        35 of 36 items passed, 92 s
           fail setup/func/slow_1p08V_125C: -0.019603 ns (at least 0), u_core/u_rst_core/sync_q$_DFF_PN0_/Q to
           u_core/u_cg_regs/u_cell/GATE; 1 of 8258 endpoints miss, by 0.0196 ns in all

The commit's path is gone, and the register file's root gate enable misses by 0.020 ns from its other term, the core
reset synchronizer's output (``regs_clock_enable`` opens the gate during reset too). Hold is +0.062 ns. The spare net
and the far bank's address slew do not occur on this layout, and one crossbar input load is over its limit. The change
is merged into ``main`` (``553b07e``) as release 3.0's RTL; the layout of that commit has had no ``make signoff``.

After three attempts the fast grade stays open with -0.020 ns (attempt 3) at best, limited by the enable of a root
clock gate that is clocked about 1.3 ns before its registers. The next step at its cause is to register the gate's
whole enable one cycle early where its terms allow it (reset and the commit are known a cycle ahead), or to clock the
root gates later in the tree.

What failed or went unchecked
-----------------------------

Run 25 ran only the sign-off's ``slack``, ``clocks`` and ``electrical`` checks. Its stage times are not given, because
the tree stage ran twice and other runs shared the machine. Run 26 took 2 h 11 min in all (flow and views about 1 h
15 min beside attempt 3's flow, the two sign-offs side by side about 55 min, DRC the longest part); its own checks
ran after the sign-offs and stopped as above. The reports of both grades, clock-report and idle-power were not run to
their end on release 3.0.
