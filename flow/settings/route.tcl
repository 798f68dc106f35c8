# global routing capacity taken off each layer, lighter on the upper ones to keep Metal2 uncrowded
array set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50

# antenna repair and fill; decap cells break M1.b next to the routing, so fill is plain
set antenna_diode {sg13g2_antennanp}
set antenna_iterations 5
set antenna_margin 10
# each SRAM input and each gate that an SRAM output drives has a diode of its own within this distance (um, x plus y;
# flow/macro_diodes.tcl); the diode at an input lies beyond the pin edge's halo and the capture registers' row
set macro_diode_reach 60.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# antenna rounds after detailed routing
set route_antenna_rounds 3

# extraction rules for the route stage's report
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# repair round after detailed routing: the platform's layer values, with the capacitance raised by the
# coupling that extraction adds, and margins for the new buffers' wires
set layer_rc {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set coupling_factor 1.3
set route_slew_margin 30
set route_cap_margin 20
