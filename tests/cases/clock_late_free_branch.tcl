# a delay cell at the top of the free-running branch, which must break hold into it and setup out of it
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets clk_tap_free] -buffer_name late_free_0
