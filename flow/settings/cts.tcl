# core clock above the root gates: trunk from the clk pad, split at its end, one local buffer per gate
set root_gate_pattern u_core/u_cg_*/u_cell
set trunk_buffer sg13g2_buf_16
set trunk_step 500.0
set split_buffer sg13g2_buf_8
set split_fanout 3
set local_buffer sg13g2_buf_8
set root_spacing 15.0

# The free-running branch has no gate, so a small buffer takes the gate's place in its path.
set free_gate_buffer sg13g2_buf_2

# tree builder below the taps and on the other clocks; the kit's fan-out limit of 8 binds here too. The buffers
# are sized to their loads: a leaf drives at most 8 flops (about 25 fF of pins and 20 fF of wire), which a
# sg13g2_buf_2 drives within the slew limit, and the levels above drive two to four buffer inputs of a few fF
# and up to 300 um of wire. Left to itself the tree builder made every one a sg13g2_buf_16, whose 17 fF input
# and internal power took about 18 mW at full load (release 1.0).
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_4
set cts_leaf_buffer sg13g2_buf_2
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
set clock_inverter sg13g2_inv_8
set max_clock_fanout 8
# drives up to 8 tree buffers where the tree builder's first buffer drove more
set fanout_buffer sg13g2_buf_4

# output launched from its clock pad directly: port, clock port, inverter
set pad_launch {spi_miso spi_sclk}
set launch_inverter_master sg13g2_inv_4

# gated and free branches balanced below the split, in steps of one buffer
set balance_buffer sg13g2_buf_2
set balance_tolerance 0.06
set balance_steps 12

# Banks' clock lead: each bank clock pin (port A on its receive branch, port B on the read branch) gets a buffer of
# its own beside the pin, fed by a larger one hung on its branch's tree, and is clocked bank_lead_target ns before
# the mean of its branch's registers at the slow corner, within bank_lead_tolerance as built (a sg13g2_buf_1 step is
# about 0.1 to 0.25 ns there). The read path relies on it: B_CLK to B_DOUT takes 5.62 ns at the slow corner with the
# derate, the flight to the capture register up to 1.0 ns and its setup 0.33 ns, 6.95 ns against the 6.18 ns that the
# fast grade's period leaves after uncertainty, so the pin must lead by about 0.8 ns. The routed lead comes out about
# 0.25 ns longer than the stage builds it, and the target of 0.85 ns lies near the longest lead that the feed reaches
# below the root gate on the far banks. The window's upper end bounds the cost on the paths into the banks and on hold
# out of them (see the clock plan in doc/plan.rst). The stage stops when a pin's lead after repair lies outside the
# slow corner's window, and make clock-report fails outside the window of either corner.
set bank_clock_pins {u_core/u_bank_*/u_sram/A_CLK u_core/u_bank_*/u_sram/B_CLK}
set bank_buffer sg13g2_buf_2
set bank_feed_buffer sg13g2_buf_8
set bank_lead_target 0.85
set bank_lead_tolerance 0.10
set bank_lead_window(slow) {0.60 1.25}
set bank_lead_window(fast) {0.20 0.55}
# Port A only writes, so its lead costs setup into the bank and no hold out of it. Its write paths keep 3.1 ns or more at
# 6.430 ns with routed leads up to 1.30 ns (run 30), so make clock-report holds port A to a higher end at the slow
# corner, which keeps at least 2.8 ns on them. The tree stage judges the lead as built against the common window.
set bank_lead_high_port_a(slow) 1.60
# make clock-report judges port B's lead against ends of its own for the period that the SDC gives, one entry for
# each grade, taken from port B's paths on run 31's routed layout: the read path's setup and setup into the bank at
# the slow corner, hold into the bank and out of it at the fast corner. A negative end lets the pin come after its
# registers. The tree stage does not read these ends.
set bank_lead_window_port_b(6.430,slow) {0.70 1.70}
set bank_lead_window_port_b(6.430,fast) {0.25 1.70}
set bank_lead_window_port_b(7.518,slow) {-0.35 2.80}
set bank_lead_window_port_b(7.518,fast) {0.25 1.70}

# Clock gates below the root gates and the units' own gates (FIFO entries, registers loaded once a frame, the
# transmit ref_clk side): each gate with more than one load gets a tree of its own, and its registers are then
# brought within gate_tolerance of the free-running registers on its parent tree at the slow corner, first by
# connecting the gate's CLK pin higher in the parent tree, then by buffers ahead of it. Root gates
# (root_gate_pattern) and gates with one load (forwarded clocks) are left out.
set gate_patterns {u_core/u_rx_*u_cg_*/u_cell u_core/u_tx_*u_cg_*/u_cell}
set gate_tolerance 0.06

# Gates and bank buffers are delayed by align_buffer cells, as many at once as the offset takes at the delay that
# the item's last ones gave (align_step_delay, slow corner, at first), in align_rounds rounds at most.
set align_buffer sg13g2_buf_1
set align_step_delay 0.2
set align_rounds 8

# clock buffers are sized up where the slew at a load passes this at the slow corner (placement parasitics); the
# sign-off's limit is 0.15 ns at the typical corner
set clock_slew_target 0.15

# repair after the tree; the flow's own mode holds test_mode by case analysis
set case_analysis_ports {test_mode}
set setup_margin 0.0
set hold_margin 0.1
set insertion_limit 3.5
