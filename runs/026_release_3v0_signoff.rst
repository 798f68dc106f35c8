Runs 28 to 31: the limits round and release 3.0's sign-off
==========================================================

After attempt 3 (run 27) the fast grade missed by 0.020 ns on the register file's root gate enable, and run 26 had
failed the electrical and parasitic checks at both grades on pins and one net that the ECO rounds' last detailed route
had drawn. Attempt 4 changes the flow only, and the RTL is attempt 3's.

Cause and fix
-------------

On attempt 3's path the enable's last gate is a ``sg13g2_nand3_1``, which has no larger size. It sat 724 um from the
root gate by the clock trunk and drove 147 fF, with 1.59 ns of delay and 1.99 ns of slew:

.. code-block:: text

     8   70.4544    0.0468    0.1305    4.9494 ^ place24215/X (sg13g2_buf_16)
     1  147.5072    1.9922    1.5885    6.5379 v _30154_/Y (sg13g2_nand3_1)
                    1.9937    0.0480    6.5859 v u_core/u_cg_regs/u_cell/GATE (sg13g2_slgcp_1)
                                       -0.0196   slack (VIOLATED)

The repair cannot size that gate and did not buffer its net, so the slow functional ECO round now puts a
``sg13g2_buf_8`` beside the driver of every root gate enable that lies more than 100 um from its gate. All eight root
gates take one (434 to 802 um).

The electrical misses of run 26 were on nets that the ECO rounds had judged without parasitics or with the resizer's
own wire estimate, which read below the extraction: the ECO round's report listed the two crossbar input loads over
300 fF, and its repair left them. The spare tie net ``spare_frame_0_low_0`` was routed through a cell's pin shape, and
the extraction joined its two wires to that pin at two separate nodes, so the net's resistor network fell in two
pieces (LVS passed). A limits round now follows the ECO route (``flow/eco_limits.tcl``). It extracts the routed
database at the slow corner with the capacitance scaled by 1.12, as the sign-off does, and by 1.05 on top, sizes up
within its family the driver of every pin over the slew or capacitance limit, else puts a ``sg13g2_buf_4`` before part
of the loads, and routes again the changed nets and every net whose resistor network is in pieces
(``flow/spef_split_nets.py``). A last session extracts the result at the sign-off's scale and reports the setup, the
pins over a limit and the nets in pieces. Clock nets and held cells (the pad and gate enable buffers, the spares) are
reported and left.

Trials
------

The round was first run on run 26's routed database: it sized up four drivers (the ``sg13g2_buf_2`` before
``u_bank_w0``'s ``B_ADDR[0]`` to ``sg13g2_buf_4``, two crossbar input flops to ``sg13g2_sdfrbpq_2`` and an inverter),
routed the spare tie net again, and left no pin over a limit and no net in pieces. Its setup figure, -0.094 ns at
``u_cg_regs``'s gate, is the one that run 26's sign-off gave.

Run 28 took attempt 3's build (commit ``4ec7039``, whose stage inputs equal ``main``'s through the repair round) from
its repair round through the new ECO rounds, the ECO route and the limits round, with ``make route THREADS=4
ROUTE_THREADS=8``, and then ran the sign-off's ``slack``, ``electrical``, ``parasitics`` and ``clocks`` checks of both
grades. The limits round sized four crossbar input flops to ``sg13g2_sdfrbpq_2``. Both grades passed the four checks:

.. code-block:: text

   lena_adm_155  FAIL parasitics   fail pending/*: nothing fails under the pending row lena_adm_155:parasitics
                 FAIL slack        fail pending/*: nothing fails under the pending row lena_adm_155:slack
                 FAIL electrical   fail pending/*: nothing fails under the pending row lena_adm_155:electrical
                 PASS clocks       37 of 37 items passed
                 figures: period_ns=6.43 setup_slack_ns=0.16743 hold_slack_ns=0.06221
   lena_adm      PASS slack, clocks; parasitics and electrical fail only on their pending rows
                 figures: period_ns=7.518 setup_slack_ns=0.18613 hold_slack_ns=0.06221

The fast grade's worst core path became a crossbar select (+0.167 ns at ``column_q[174]``), and the root gate enable
left the list of the worst paths. The rows were then taken off the open list.

A design review of the change (``doc/design_review.rst``, P15 to P25) found that a net in pieces with an escaped name
would have stopped the round, that held drivers went to a split, and that the clock guard and the split had not been
run. Commit ``e30d371`` fixed these before run 29. The round was then run once more on run 26's database (the same
four sizes and the tie net) and with the round's capacitance scaled 1.6 times on run 28's ECO route (130 pins over: 61
drivers sized, 8 split, the ``ref_clk`` pad's net and a forwarded clock left, no pin over and no net in pieces after
it, setup +0.186 ns at 6.430 ns). Two runs of the round on run 28's input gave databases that differ in the wire order
and routes of a few nets (a DEF compare of 397 lines), so the round's detailed route is not repeatable to the byte.

Run 29
------

Run 29 is ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` of ``e30d371`` in a new clone with an
empty ``build/`` (started 03:59, sign-offs done at 06:29). Its tree stage already differs from attempt 3's build of the
same inputs (one bank lead reads 0.848 against 0.847 ns), so its later databases differ from run 28's. The limits
round sized three drivers and left no pin over a limit and no net in pieces. Both sign-offs failed ``slack`` alone,
on one recovery path:

.. code-block:: text

   SIGNOFF FAIL lena_adm (not signed off): 27 passed; failed: slack; open: routing
   SIGNOFF FAIL lena_adm_155 (not signed off): 23 passed; failed: slack; open: bench, coverage, mutants, gatesim, routing
   fail recovery/func/slow_1p08V_125C: -0.088516 ns (at least 0), spi_cs_n to
   u_core/u_spi/receive_shift[19]$_DFF_PN0_/RESET_B; 28 of 7749 endpoints miss, by 1.629 ns in all

``spi_cs_n`` clears the SPI flops' reset three nanoseconds before the next ``spi_sclk`` edge, through the pad and a
chain of hold buffers. The slow functional ECO round had shortened one of them; the fast functional round then found
-0.022 ns of hold and put a ``sg13g2_dlygate4sd3_1`` (``hold30379``, 0.78 ns at the slow corner) in front of it, and
no later round looks at setup at the slow corner. Swapping that cell in a scratch session on run 29's database, with
the sign-off's scaled extraction, gave:

.. list-table:: ``hold30379`` on ``spi_cs_n``'s reset path, ``func``
   :header-rows: 1

   * - Master
     - Recovery, slow (ns)
     - Removal, fast (ns)
   * - ``sg13g2_dlygate4sd3_1`` (run 29)
     - -0.089
     - +0.368
   * - ``sg13g2_dlygate4sd2_1``
     - +0.233
     - +0.248
   * - ``sg13g2_dlygate4sd1_1``
     - +0.334
     - +0.206

The limits round therefore starts with a setup guard (commit ``442ec07``): on every path that misses setup at the slow
corner (``func``, at the round's pessimistic scale) it shortens the hold buffers one size at a time, until the path
meets setup, and after the round it reports hold at the fast corner in both modes. Run on run 29's ECO route it
shortened ``hold30379`` to ``sg13g2_dlygate4sd2_1`` (+0.224 ns at the round's scale) and reported setup +0.058 ns at
6.430 ns, hold +0.055 ns (``func``) and +0.054 ns (``shift``). The sign-off's ``slack``, ``electrical`` and
``parasitics`` checks on that database passed at both grades (setup +0.058 ns at 6.430 ns and +0.200 ns at 7.518 ns,
hold +0.054 ns). The guard reported one more path, ``lof_q`` of the east receive port at -0.034 ns at its pessimistic
scale with no hold buffer on it; the sign-off reads it at +0.058 ns.

Everything else in run 29 passed: electrical, parasitics, DRC (0 markers), LVS, power (106.87 mW standard, 111.62 mW
fast), IR drop (0.46% and 0.53%), and at the standard grade bench, gate-level runs, coverage (99.77% of lines, 99.15%
of branches) and mutants (93.3%, control 100%). Of the own checks, reset-x, read-latency (5 cycles at both periods),
range-assert (45 runs), die-rule (2,594 um, 8.02 um over the rule), idle-power (11.58% standard, 11.65% fast),
signal-layers, fill-rules, scan-shift (24 chains) and spare-check passed. ``make clock-report`` measured insertion at
most 3.477 ns (limit 3.5) and failed on the banks' lead window at two pins:

.. code-block:: text

   FAIL clk: bank lead 1.262 ns at u_core/u_bank_a0/u_sram/A_CLK, window 0.60 to 1.25 ns at the slow corner
   FAIL clk: bank lead 1.266 ns at u_core/u_bank_a1/u_sram/A_CLK, window 0.60 to 1.25 ns at the slow corner

The lead target is 0.85 ns for the fast grade, and the routed lead comes out about 0.25 ns longer than built, so the
release 2.0 window's upper end is reached at the add banks' port A (review finding P5). The sign-off's setup and hold
on those paths pass. ``make reports`` and ``make reports GRADE=155`` ran to their end on run 29's database.

Run 30
------

Run 30 is the same command of ``442ec07`` in a new clone with an empty ``build/`` (started 05:45). Its tree stage again
differs from run 29's, so the ECO rounds met another layout: the guard found no path to mend, and the limits round sized
one crossbar input flop. The flow's report after the round:

.. code-block:: text

   setup guard, func, slow corner, capacitance scaled by 1.176: 0 steps
   u_core/u_read/u_xbar/source_q[285]$_DFF_PN0_/Q: sg13g2_sdfrbpq_1 sized to sg13g2_sdfrbpq_2
   setup at the slow corner, func, extracted as the sign-off scales it: 0.171 ns (u_core/u_rx_east/u_frame/lof_q$_DFFE_PN0P_/D)
   after the limits round, ...: 0 pins over the slew or capacitance limit
   0 nets whose extraction is in pieces
   hold at the fast corner, func, ...: 0.064 ns
   hold at the fast corner, shift, ...: 0.048 ns

Both sign-offs passed every check apart from the open rows:

.. code-block:: text

   SIGNOFF OPEN lena_adm (not signed off): 28 passed; open: routing
   SIGNOFF OPEN lena_adm_155 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, routing

.. list-table:: Release 3.0 (run 30), sign-off unless another check is named
   :header-rows: 1

   * - Figure
     - Standard grade (7.518 ns)
     - Fast grade (6.430 ns)
   * - Setup, slow corner
     - +0.184 ns (``spi_miso``)
     - +0.171 ns (``lof_q`` of the east receive port)
   * - Hold, fast corner
     - +0.048 ns
     - +0.048 ns
   * - Full-load power, typical
     - 106.83 mW (goal at most 117.4)
     - 111.58 mW (measured)
   * - Power by group, typical
     - pads 66.05, clock 13.70, sequential 20.72, combinational 5.28, banks 1.08 mW
     - pads 66.05, clock 15.61, sequential 23.12, combinational 5.74, banks 1.07 mW
   * - Idle standard-cell power (``make idle-power``)
     - 11.57%
     - 11.64%
   * - Static IR drop
     - 0.46%
     - 0.52%
   * - Core insertion delay, slow (``make clock-report``)
     - 3.457 ns
     - the same layout
   * - Cells in synthesis, placed cells
     - 37,364, 54,616
     - the same
   * - Standard-cell area, wire length
     - 967,839 um2, 4.417 m, 441,290 vias
     - the same
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

Of the own checks, reset-x, read-latency (5 cycles at both periods), range-assert (45 runs), die-rule (2,594 um, 8.02
um over the rule), idle-power at both grades, signal-layers, fill-rules, scan-shift (24 chains) and spare-check (84
clusters, lowest share 93.8%) passed. ``make clock-report`` measured the insertion at most 3.457 ns and setup between
branches at least 0.655 ns, and failed on one bank's lead:

.. code-block:: text

   FAIL clk: bank lead 1.295 ns at u_core/u_bank_a0/u_sram/A_CLK, window 0.60 to 1.25 ns at the slow corner

This is the miss of run 29 at one add bank (review finding P5). Port A only writes, so its lead costs setup into the
bank and no hold out of it. Its write paths into port A kept 3.1 to 3.9 ns of setup at 6.430 ns on run 30's database
(flow STA with the sign-off's slow scaling, ``A_MEN`` of ``u_bank_a0``, ``a1``, ``a2``, ``e0`` and ``w0``), against
0.60 to 1.93 ns into port B. After the run ``make clock-report`` gained an upper end of its own for port A, 1.60 ns
at the slow corner (``flow/settings/cts.tcl``), which keeps at least 2.8 ns on those paths. On run 30's database it
then passes at both corners:

.. code-block:: text

   PASS clk: bank lead 0.792 to 1.295 ns, window 0.60 to 1.25 ns, port A to 1.60 at the slow corner
   PASS clk: bank lead 0.347 to 0.542 ns, window 0.20 to 0.55 ns at the fast corner

``make clock-report-selftest`` passes on run 30's tree stage database; it has no case for the port A end. The timing and power reports
of both grades (``make reports``, ``make reports GRADE=155``), the pad list and bonding diagram (``make bonding``: 87
wires, none crossing, the files unchanged) and the layout picture (``make picture-routed``) were made from run 30's
database, and ``runs/signoff.csv`` holds the rows of its two sign-offs. The reports' core clock setup at the slow corner in
``func`` is +1.259 ns at 7.518 ns and +0.171 ns at 6.430 ns. Their power comes from the idle-power check's own
workload simulation, not the locked bench's, so its totals (114.59 and 119.63 mW) differ from the sign-off's:

.. list-table:: Power by unit, typical corner, ``func``, full load and standby (``make reports``, run 30)
   :header-rows: 1

   * - Unit
     - 7.518 ns load (mW)
     - 7.518 ns idle (mW)
     - 6.430 ns load (mW)
     - 6.430 ns idle (mW)
   * - receive east, west, add
     - 5.80, 5.89, 5.43
     - 0.12, 0.15, 0.12
     - 6.55, 6.64, 6.13
     - 0.14, 0.17, 0.14
   * - transmit east, west, drop
     - 2.30, 2.22, 2.26
     - 0.19, 0.20, 0.20
     - 2.42, 2.30, 2.34
     - 0.20, 0.21, 0.21
   * - read and crossbar
     - 9.18
     - 0.14
     - 10.58
     - 0.16
   * - APS, registers and SPI, frame and resets
     - 1.89, 1.15, 0.79
     - 1.89, 0.99, 0.78
     - 2.21, 1.33, 0.80
     - 2.21, 1.16, 0.79
   * - banks
     - 5.69
     - 0.00
     - 6.27
     - 0.00
   * - pads
     - 71.91
     - 0.05
     - 71.99
     - 0.05
   * - total
     - 114.59
     - 4.84
     - 119.63
     - 5.45

Stage times of run 30, beside runs of other clones: synthesis to placement 5 min, tree stage 7 min, global and
detailed route 26 min, repair round 17 min, ECO rounds and ECO route 14 min, limits round 5 min, GDS and views 7 min,
the two sign-offs side by side 56 min (DRC 54 min, LVS 24 min), the own checks 7 min; 2 h 24 min in all.

What failed or went unchecked
-----------------------------

Run 28 ran only the sign-off's ``slack``, ``electrical``, ``parasitics`` and ``clocks`` checks. Run 29 failed
``slack`` at both grades on the recovery path above and ``make clock-report`` on two bank leads. In run 30 the routing
check's ``top_layer`` item (``tool:`` row, tried again with sign-off 1.6d) and the fast grade's locked-case rows stay
open, and ``make clock-report`` failed in the run and passes only with port A's end set after it, which has been
judged on run 30's database alone and has no self-test case. The limits round's Tcl side has no test of its own beyond the trials,
its margin and the guard's hold side rest on the sign-off's checks, and two builds of one commit differ from the tree
stage on, so run 30's figures are those of its own database.

Run 31
------

Commit ``960fac8`` adds a self-test case for port A's upper lead end to ``make clock-report-selftest``
(``tests/cases/clock_port_a_end_lowered.tcl``: with port A's end brought down to 0.61 ns, the report must name port A
pins against it). On run 30's tree stage database the case was rejected as it must be, and with the port A end
ignored in ``scripts/clock_report.tcl`` (a trial edit, not committed) it stopped without its finding. Run 31 is ``make
signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` of ``960fac8`` in a new clone with an empty ``build/``
(started 09:18, flow done 10:36, sign-offs and own checks done 11:38, 2 h 20 min). It is the first ``make signoff``
with port A's end in the tree stage's settings file.

Its tree stage database is equal to the byte to run 29's (``cmp`` of the two ``cts.odb``), and the ECO rounds
met run 29's layout again: the limits round's guard shortened ``hold30379`` on ``spi_cs_n``'s reset path to
``sg13g2_dlygate4sd2_1`` and reported ``lof_q`` of the east receive port at -0.034 ns at its pessimistic scale with no
hold buffer to shorten; the round sized three drivers, and the flow's last setup figure at 6.430 ns was +0.058 ns.

.. code-block:: text

   SIGNOFF OPEN lena_adm (not signed off): 28 passed; open: routing
   SIGNOFF OPEN lena_adm_155 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, routing

.. list-table:: Release 3.0 (run 31), sign-off unless another check is named
   :header-rows: 1

   * - Figure
     - Standard grade (7.518 ns)
     - Fast grade (6.430 ns)
   * - Setup, slow corner (worst item)
     - +0.200 ns (recovery, ``spi_cs_n`` to ``receive_shift[19]``); core clock setup +1.146 ns
     - +0.058 ns (``lof_q`` of the east receive port)
   * - Hold, fast corner
     - +0.054 ns (``shift``), +0.055 ns (``func``)
     - the same
   * - Full-load power, typical
     - 106.87 mW (goal at most 117.4)
     - 111.62 mW (measured)
   * - Power by group, typical
     - pads 66.04, clock 13.73, sequential 20.73, combinational 5.29, banks 1.08 mW
     - pads 66.04, clock 15.64, sequential 23.12, combinational 5.75, banks 1.06 mW
   * - Idle standard-cell power (``make idle-power``)
     - 11.58%
     - 11.65%
   * - Static IR drop
     - 0.46% (VSS)
     - 0.53% (VSS)
   * - Core insertion delay (``make clock-report``)
     - 3.477 ns slow, 1.507 ns fast
     - the same layout
   * - Banks' clock lead (``make clock-report``)
     - 0.817 to 1.266 ns slow (port A of ``u_bank_a1`` the highest), 0.359 to 0.523 ns fast
     - the same layout
   * - Cells, standard-cell area, wire length
     - 37,364 in synthesis; 54,104 standard cells in the flow's last report (fill and diodes apart); 968,966 um2
       (sign-off); 4.420 m
     - the same
   * - DRC, LVS
     - 0 markers (57 min), clean (22 min)
     - 0 markers, clean
   * - Bench, gate-level runs, coverage, mutants
     - 20 of 20, 24 of 24, 99.77% of lines and 99.15% of branches, 93.3% (control 100%)
     - bench 17 of 20 and gate-level runs 18 of 24 (``ais_loc``, ``commit_switch``, ``idle`` fail for their
       pending causes); coverage and mutants stop on ``ais_loc``

Every own check passed: reset-x, read-latency (5 cycles at both periods), range-assert (45 runs), die-rule (2,594 um,
8.02 um over the rule), idle-power at both grades, signal-layers, fill-rules (0 markers), scan-shift (24 chains),
spare-check (84 clusters, lowest share 93.8%) and ``make clock-report``:

.. code-block:: text

   PASS clk: insertion delay at most 3.477 ns, limit 3.5 ns
   PASS clk: bank lead 0.817 to 1.266 ns, window 0.60 to 1.25 ns, port A to 1.60 at the slow corner
   PASS clk: setup slack between branches at least 0.517 ns at the slow corner
   PASS clk: insertion delay at most 1.507 ns, limit 3.5 ns
   PASS clk: bank lead 0.359 to 0.523 ns, window 0.20 to 0.55 ns at the fast corner
   PASS clk: hold slack between branches at least 0.055 ns at the fast corner

The two port A leads over the common window's 1.25 ns are ``u_bank_a0`` (1.262 ns) and ``u_bank_a1`` (1.266 ns), the
pins that failed run 29. Port B's highest lead is 1.248 ns (``u_bank_e1``), 2 ps inside the common window.

*Port B at 6.430 ns.* The report's table of each bank pin's worst setup path (``reports/clock_branch_paths_slow.txt``,
flow period 6.430 ns, slow extraction) gives, for port B, the read path out of the bank and the address and enable
paths into it, with the pin as routed and with it on time with its branch's registers. The read path gains and the
paths in lose the lead one for one. From runs 30 and 31, the read path needs a routed lead of at least 0.70 ns at
``u_bank_e1`` (0.618 ns in run 31, 0.696 ns in run 30), 0.51 ns at ``u_bank_w1`` and 0.48 ns at ``u_bank_w0``, and
the paths in allow up to 1.77 ns at ``u_bank_e0`` (1.818 ns in run 30) and more elsewhere. Port B's routed window at
6.430 ns on these two layouts is therefore about 0.70 to 1.77 ns at the slow corner (an estimate from two layouts;
hold out of the banks at the fast corner was not measured at the upper end). The common window's lower end (0.60 ns)
lies below what ``u_bank_e1``'s read path needs at 6.430 ns, so ``make clock-report`` alone would not catch a short
lead there; the sign-off's ``slack`` check judges that path. The report's window is unchanged.

After the run, ``make reports`` and ``make reports GRADE=155`` ran to their end (core clock setup at the slow corner
in ``func`` +1.146 ns at 7.518 ns and +0.058 ns at 6.430 ns; power from the idle-power check's workload simulation
114.64 and 119.68 mW at full load, 4.85 and 5.46 mW idle), ``make bonding`` (87 wires, none crossing, longest 2.494
mm; the pad list and diagram unchanged) and ``make picture-routed``. ``runs/signoff.csv`` and the layout picture are
run 31's.

Run 31 lands on the layout of run 29 again, so at 6.430 ns it keeps +0.058 ns, against run 30's +0.171 ns: the tree
stage of run 30 differed from both, so builds of one commit's inputs give one of at least two layouts, and the fast
grade's margin is that of the build.
The routing check's ``top_layer`` item stays open (``tool:`` row, sign-off 1.6d), and the fast grade's locked-case
rows stay open.
