# core size, and the die outline fixed by the package at release 1.0's RTL freeze
set core_utilization 0.48
set die_outline 2594.0
set site CoreSite
set row_height 3.78
set site_width 0.48
set manufacturing_grid 0.005

# pad ring: pad cell depth and pitch, corner, bond pad and seal ring offset
set pad_width 80.0
set pad_depth 180.0
set corner_size 180.0
set corner_master sg13g2_Corner
set sealring_offset 70.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# The platform's bond pad has TopVia2 under its opening and ends where the pad cell begins, which
# breaks Pad.kR, Pad.fR and Pad.d1R. The flow draws its own on TopMetal2, with a neck onto the pad pin.
set bondpad_master adm_bondpad
set bondpad_size 70.0
set bondpad_neck 5.0
set bondpad_overlap 3.0

# IOVdd abutting IOVss breaks Cnt.b, so every supply pad is kept this far from its neighbours and
# the gap holds an sg13g2_Filler200.
set supply_gap 1.0

# space between the core and the pads for the core ring
set ring_margin 40.0

# pads in order of rising coordinate: west to east on north and south, south to north on east and west;
# vdd, vss, iovdd and iovss name that edge's supply pads
proc port_group {port} {
    return [list ${port}_data[0] ${port}_data[1] ${port}_data[2] ${port}_data[3] ${port}_clk \
        ${port}_data[4] ${port}_data[5] ${port}_data[6] ${port}_data[7] ${port}_fp]
}
set pad_order(north) {spi_cs_n spi_mosi spi_sclk spi_miso iovdd vdd ref_clk clk fsync vss iovss irq_n rst_n scan_en test_mode}
set pad_order(east) [concat [port_group rxe] {iovdd vdd vss iovss} [port_group txe]]
set pad_order(south) [concat [port_group rxa] {iovdd vdd vss iovss} [port_group txd]]
set pad_order(west) [concat [port_group rxw] {iovdd vdd vss iovss} [port_group txw]]

# banks, lower-left corners in the core of the plan's 1840 um floorplan, and the edge their pins face.
# Each position scales over the span in which its bank can move, so banks at the core edge stay there.
set plan_core_side 1840.0
set banks {
    u_core/u_bank_w0 {0 180} east
    u_core/u_bank_w1 {0 957} east
    u_core/u_bank_e0 {1703 180} west
    u_core/u_bank_e1 {1703 957} west
    u_core/u_bank_w2 {180 1703} south
    u_core/u_bank_e2 {957 1703} south
    u_core/u_bank_a0 {180 0} north
    u_core/u_bank_a1 {957 0} north
    u_core/u_bank_a2 {569 420} north
}

# The SRAM's pins lie on the bottom edge of its LEF, so each orientation turns that edge to one side.
array set pin_edge_orientation {south R0 north MX east R90 west R270}

# keep-out around each bank
set halo_pin_edge 10.0
set halo_other 20.0

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# scan
set scan_max_chains 24
