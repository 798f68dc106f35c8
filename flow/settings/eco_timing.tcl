# timing round of a functional patch on the routed database
# The round reads its own extraction, scaled to the corner as the sign-off scales it, so the margin is the place
# stage's. Release 1.1's rounds read the nominal extraction and needed 0.6 ns to meet the sign-off (run 13).
set eco_timing_setup_margin 0.1
set eco_timing_hold_margin 0.05
# one repair pass a session: a second stops with RSZ-0074 on a stale global route
set eco_timing_passes 1
