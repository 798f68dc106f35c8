# two delay cells ahead of one bank's read port, which must take its clock lead out of the window at both corners
for {set i 0} {$i < 2} {incr i} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [get_pins u_core/u_bank_w1/u_sram/B_CLK]] \
        -buffer_name lead_lost_$i
}
