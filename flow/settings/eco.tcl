# rounds on the routed database, a mode and a corner each; the design repair in the slow functional one
set eco_design_rounds {func/slow}

# clock-pin slew at the typical corner, the sign-off's limit less a margin
set eco_clock_rounds {func/typ}
set clock_pin_slew 0.150
set clock_slew_margin 0.1
# registers on the same clock net within this distance (um, x plus y) of one over the limit join its split
set eco_clock_neighbour 150.0
set clock_split_buffer sg13g2_buf_8
set eco_hold_margin 0.05
# Setup is repaired to 0.30 ns in the slow round, since release 1.0 kept +0.255 ns at the sign-off with this Liberty
# and run 19 left +0.088 ns (a root gate's enable behind a sg13g2_nand3_1 on 123 fF) with no margin here.
set eco_setup_margin 0.30

# gates without a larger size whose output slew on a failing path passes this (ns) take a buffer beside them
set eco_weak_slew 1.0
set eco_weak_buffer sg13g2_buf_8

# slow buffers on the worst paths, sized up after the repair
set eco_upsize_paths 200
set eco_upsize_masters {sg13g2_buf_1 sg13g2_buf_2}
set eco_upsize_slew 0.30
set eco_upsize_cell sg13g2_buf_4

# a root clock gate's enable driven from farther than this (um, along the axes) takes a buffer beside its driver
set eco_gate_enable_reach 100.0
set eco_gate_enable_buffer sg13g2_buf_8

# output pads driven through a buffer of their own
set eco_pad_buffers {spi_miso}
set eco_pad_buffer_cell sg13g2_buf_16

# capacitance scale of each corner's extraction, as the sign-off's corners take it; resistance stays nominal
array set eco_rc_scale {slow 1.12 typ 1.0 fast 0.88}
set eco_slew_margin 10
set eco_cap_margin 10

# the pad feeds' TopVia2 and its spacing (TV2.b)
set feed_via TopVia2EWNS
set top_via_space 1.06

# The limits round after the ECO route: pins over the slew or capacitance limit at the slow corner, with the
# capacitance scaled by this on top of the sign-off's scale as a margin for the route that follows, have their driver
# sized up, else a buffer for the half of the loads farthest from the driver (capacitance) or for the loads within
# the reach of a pin over the slew limit.
set eco_limits_cap_scale 1.05
set eco_limits_reach 50.0
set eco_limits_buffer sg13g2_buf_4

# hold buffers that the limits round may shorten on a path that misses setup at the slow corner, longest first
set eco_guard_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
