Run 18: release 2.0 through make signoff, SIGNOFF FAIL on three groups
======================================================================

Run 18 is ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` of commit ``a2f06fe`` in a new clone with an
empty ``build/``. Two earlier starts were stopped: the first at the clock tree, because the spare stage's pattern for
the transmit FIFO entry gates matched nothing and spare flops had ended behind them (``make spare-check`` now fails
on that database); the second after its sign-off, whose netlist reads stopped on 18 bank feed buffers that drove nets
of their own names (the tree script now refuses such a name). The third start is the run below. It met the power
goal and failed crossings, slack and DRC, and the project's clock report. The fixes of all four are committed after
it (commit after ``a2f06fe``) but have not been run through the flow.

Where release 1.2's power went
------------------------------

The sign-off's power, split by its own instance table (``power/instances.tsv``), with the bench's workload run. The
first column is release 1.0 with its own bench, the second the same layout with release 1.2's bench (the locked one),
both with Liberty revision 0.1.3; the third the same with revision 0.1.4; then release 1.2 (run 16, 0.1.3), the first
release 2.0 layout (clock gates, release 1.0's tree, 0.1.4) and run 18.

.. code-block:: text

   mW                    1.0 own bench  1.0 new bench  1.0 new, 0.1.4   1.2 (run 16)  2.0 gates only   2.0 run 18
   pads                          58.73          66.02           66.02          66.02           66.02        66.04
   clock buffers                 28.84          30.67           30.67          30.92           25.00        13.57 (sign-off clock group)
   flops                         24.44          25.59           25.59          26.20           19.92        20.66 (sequential group)
   total                        117.42         127.92          128.51         129.57          117.41       106.30

Of the 12.15 mW between releases 1.0 and 1.2, 10.50 mW came with the bench: release 1.2's workload run carries
eleven frames with the page checks where release 1.0's carried five, so the transmitters run longer and the pads
alone take 7.3 mW more. Only 1.65 mW came from release 1.1's patch and its 2,427 buffers. The locked goal of 117.4 mW
thus compares release 2.0 on the new bench with release 1.0 on its old one, and with the older Liberty, under which
release 1.0 itself reads 117.97 mW. The fixes were chosen from the split: the clock pins of registers that load
rarely (transmit FIFO entries, finished B2 registers) and a tree of 1,524 ``sg13g2_buf_16`` buffers, leaves
included. The gates alone took release 2.0 to 117.41 mW, and the tree sized to its loads (``sg13g2_buf_2`` leaves) to
106.30 mW, 11.1 mW under the goal. Idle standard-cell power is 4.78 mW, 11.51% of full load (``make idle-power``,
limit 15%; release 1.0 9.52%).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL lena_adm (not signed off): 25 passed; failed: crossings, drc, slack; open: routing
   FAIL crossings  70 crossings with no [[crossing]] entry: u_core.u_frame.request_sequence_q (ref_clk) to
                   u_core.u_read.sequence_q (clk), missed_ack_q / missed_report_q of each transmit port, tag_q to head_tag_q
   FAIL slack      setup/func/slow_1p08V_125C: -0.278 ns, u_core/u_read/u_xbar/source_q[274] to column_q[274]
   FAIL drc        GFil.g: global GatPoly density 14.99% (min 15.00%); M1Fil.h: 800 um window at (800, 800) under 25%
   figures: power_mw=106.30 hold_slack_ns=+0.056 setup shift slow +0.757 clock_slew_ps=127.5 ir_drop_pct=0.53
            synth_cells=37,196 placed_cells=54,157 cell_area_um2=943,864 wire_length_um=4.347e+06
            lines 99.77%, branches 99.15%, mutants 28 of 30, control 20 of 20

Causes and fixes:

- Crossings: release 1.1's entries for the missed-column handshake and the request numbers stood in release 1.1's
  own configuration, which left main's build with it. They are now in the shared configuration.
- Slack: the crossbar's source register drives a chain of ``sg13g2_buf_1`` fan-out buffers with slews up to 1.3 ns.
  The sign-off times the slow corner with the nominal extraction's RC scaled by 1.12, the flow's ECO rounds with the
  nominal one, where the path read +0.165 ns. With the same scaling in a scratch session the flow reads -0.28 ns, the
  sign-off's figure, so the ECO rounds now extract and scale each corner as the sign-off does.
- DRC: the smaller tree and the removed multiplexers left gate poly 0.01% under its global minimum (run 16: 15.19%)
  and one Metal1 window under 25%. The fill now puts gate poly alone in the band west of the core and adds 1 um Metal1
  squares. Run on run 18's sealed layout it gave about 16.2% gate poly, 36.1% Activ (min 35%) and 29.1% Metal1 in that
  window, measured from the fill's own figures and a window count, not by the sign-off's deck.
- Clock report: the banks' clock lead measured 1.00 to 1.11 ns at nine pins at the slow corner on the routed
  extraction, over the check's window of 0.60 to 1.00 ns; the tree stage had set 0.74 to 0.88 ns on placement
  estimates. It is left failing and open.

Own checks passed: reset-x, read-latency (5 cycles, nine banks), die-rule (rule 2,586 um within the 2,594 um
outline), idle-power (11.51%), signal-layers, fill-rules, scan-shift (24 of 24 chains), spare-check (80 clusters,
240 spare flops on leaves, lowest reach share 94.1%), revision-ties. clock-report failed on the bank lead only
(insertion at most 3.257 ns against 3.5 ns). ``make reports``, the hand-off views' reports, the pad list and the
bonding diagram were not renewed, and no layout picture of release 2.0 was made. The layout picture in the README is
still release 1.0's.
