# units and the names of their cells, hierarchy separated by /
set spare_units {
    rx_east {u_core/u_rx_east/*}
    rx_west {u_core/u_rx_west/*}
    rx_add {u_core/u_rx_add/*}
    tx_east {u_core/u_tx_east/*}
    tx_west {u_core/u_tx_west/*}
    tx_drop {u_core/u_tx_drop/*}
    frame {u_core/u_frame/*}
    read {u_core/u_read/*}
    regs {u_core/u_regs/*}
    spi {u_core/u_spi/*}
    aps {u_core/u_aps/*}
}

# one cluster: three registers and fifteen gates, release 1.2's whole change with gates to spare
set spare_cluster {
    sg13g2_sdfrbpq_1 3
    sg13g2_mux2_1 2
    sg13g2_a21oi_1 2
    sg13g2_nor2_1 3
    sg13g2_nand2_1 2
    sg13g2_inv_1 2
    sg13g2_xor2_1 2
    sg13g2_o21ai_1 1
    sg13g2_buf_2 1
}

# clusters a unit takes at least, whatever its spread
set spare_min_clusters {spi 3}

# Ties hold the flops' active-low reset high and every other input low. A flop's clock goes to its unit's clock and
# its scan enable to a leaf of the scan enable tree, and its scan input is left for the scan stage. Ties and enable
# leaves stay within the kit's fan-out limit.
set spare_high_pins {RESET_B}
set spare_fanout 8

# reach and the share of a unit's named cells within it of a spare of every kind (um, Manhattan)
set spare_reach 150.0
set spare_coverage 0.9

# Centres are chosen for 93% of the cells within a reach 10 um shorter, because the cluster's own width and
# legalization cost up to 1.4 points of the share on the release 1.0 and 2.0 netlists.
set spare_centre_coverage 0.93
set spare_centre_margin 10.0

# rows a cluster spans, and its keep-out from the core edge and every hard blockage (um)
set spare_rows 3
set spare_keepout 5.0

# clock gates that open only on their registers' load, whose clock the spare flops take from the gate's input
set spare_load_gates {*u_cg_entry/u_cell */u_cg_b2/u_cell */u_cg_parity/u_cell}
