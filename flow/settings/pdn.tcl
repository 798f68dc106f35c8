# core ring on the two top metals, clear of the pads
set ring_layers {TopMetal1 TopMetal2}
set ring_width 10.0
set ring_core_offset 4.5

# wide TopMetal2 lines keep 5 um apart (TM2.bR)
set ring_spacing 5.0

# feeds from the ring into each core supply pad, two a pad, each narrower than the 30 um that
# would need slits (Slt.c)
set feed_width 24.0
set feed_gap 10.0
set feed_clearance 2.0

# standard cell rails and straps, the rails stopped short of the banks
set bank_clearance 2.0
set rail_width 0.44
set rail_pitch 7.56
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

# north and south banks: Metal5 stripes across their upright Metal4 supply pins
set bank_stripe_width 4.0
set bank_stripe_pitch 20.0
set bank_stripe_offset 6.0

# east and west banks: TopMetal1 straps across their lying Metal4 pins, Metal5 left to signals
set bank_strap_width 4.0
set bank_strap_pitch 24.0
set bank_strap_offset 6.0

# static drop estimate at the typical corner
set ir_power_mw 100.0
set ir_limit_mv 36.0
