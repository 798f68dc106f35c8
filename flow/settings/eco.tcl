# rounds on the routed database, a mode and a corner each; the design repair in the first
set eco_design_rounds {func/slow}
set eco_hold_margin 0.05
set eco_setup_margin 0.0
set eco_slew_margin 10
set eco_cap_margin 10

# the pad feeds' TopVia2 and its spacing (TV2.b)
set feed_via TopVia2EWNS
set top_via_space 1.06
