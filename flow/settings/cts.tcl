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

# tree builder below the taps and on the other clocks; the kit's fan-out limit of 8 binds here too
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
set clock_inverter sg13g2_inv_8
set max_clock_fanout 8

# output launched from its clock pad directly: port, clock port, inverter
set pad_launch {spi_miso spi_sclk}
set launch_inverter_master sg13g2_inv_4

# gated and free branches balanced below the split, in steps of one buffer
set balance_buffer sg13g2_buf_2
set balance_tolerance 0.06
set balance_steps 12

# repair after the tree; the flow's own mode holds test_mode by case analysis
set case_analysis_ports {test_mode}
set setup_margin 0.0
set hold_margin 0.1
set insertion_limit 3.5
