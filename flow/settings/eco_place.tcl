# repair of the release 1.1 patch, with the margins of the routed rounds
set eco_patch_slew_margin 20
set eco_patch_cap_margin 20
set eco_patch_setup_margin 0.1
set eco_patch_hold_margin 0.08
set eco_clock_reach 60.0
set eco_centre_passes 6
# longest wire of a net with a new cell on it before a buffer is put on it: the patch's routes detour about twice
# their length through the routed release 1.0 wiring (run 14)
set eco_patch_max_wire_length 100
