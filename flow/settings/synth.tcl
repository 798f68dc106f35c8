set clock_period_ps [expr {round($core_period_ns * 1000)}]

# abc drives every input from a buf_4 and loads every output with 6 fF
set abc_driver sg13g2_buf_4
set abc_load 6.0

# every flop maps to sg13g2_dfrbpq_1, whose scan twin is sg13g2_sdfrbpq_1
set flop_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf*}
