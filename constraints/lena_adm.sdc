# sign-off names the mode, and the flow reads this file with none, which leaves scan_en free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# the core clock's period is the grade's: each sign-off configuration gives it in its modes, the flow from its
# own setting
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD is not set"
}
set core_period $::env(CORE_PERIOD)

set line_ports {rxe rxw rxa}
set transmit_ports {txe txw txd}
set pad_clocks {clk ref_clk rxe_clk rxw_clk rxa_clk spi_sclk}

# clocks
if {$mode eq "shift"} {
    foreach clock $pad_clocks {
        create_clock -name $clock -period 40.0 [get_ports $clock]
    }

    # the tester's strobe for the scan data pins, in phase with every pad clock
    create_clock -name scan_clk -period 40.0
} else {
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name ref_clk -period 12.86 [get_ports ref_clk]
    foreach port $line_ports {
        create_clock -name ${port}_clk -period 12.86 [get_ports ${port}_clk]
    }
    create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
}

# forwarded transmit clocks
foreach port $transmit_ports {
    create_generated_clock -name ${port}_clk -source [get_ports ref_clk] -master_clock ref_clk \
        -divide_by 1 -invert [get_ports ${port}_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks -filter "is_virtual == 0"]
} else {
    # until the tree is built, each forwarded clock gets the delay of its path beyond the pad and tree that
    # its data registers share (falling input pad, gate, output pad into 8 pF), 5.0 ns at the slow corner
    set_clock_latency 5.0 [get_clocks {txe_clk txw_clk txd_clk}]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
if {$mode eq "func"} {
    # scan_en and test_mode are tied low on the board in operation
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # the tester holds rst_n high while it shifts, since in test mode the pin clears every register directly
    set_case_analysis 1 [get_ports {scan_en test_mode rst_n}]
} else {
    # the flow times scan_en against the core clock, so that its tree is built and every scan enable is
    # constrained, but not its hold, because it changes only with idle tester cycles around capture
    set_input_delay 0.0 -clock clk [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]

    # test_mode is held low as in operation. the chain ends that it selects onto the transmit pins are
    # timed in shift, where the output pad alone covers their hold, and rst_n reaches the registers
    # directly only in test mode, where the tester holds it high
    set_case_analysis 0 [get_ports test_mode]
}

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]
set_load 10.0 [get_ports {spi_miso irq_n}]

# receive ports
foreach port $line_ports {
    if {$mode eq "shift"} {
        set_input_delay 10.0 -max -clock ${port}_clk [get_ports ${port}_fp]
        set_input_delay 1.0 -min -clock ${port}_clk [get_ports ${port}_fp]
    } else {
        set inputs [get_ports [list ${port}_data[*] ${port}_fp]]
        set_input_delay 5.8 -max -clock ${port}_clk $inputs
        set_input_delay 1.0 -min -clock ${port}_clk $inputs
    }
}

# transmit ports
foreach port $transmit_ports {
    if {$mode eq "shift"} {
        set_output_delay 10.0 -max -clock ref_clk [get_ports ${port}_fp]
        set_output_delay -1.0 -min -clock ref_clk [get_ports ${port}_fp]
    } else {
        set outputs [get_ports [list ${port}_data[*] ${port}_fp]]
        set_output_delay 5.1 -max -clock ${port}_clk $outputs
        set_output_delay -1.0 -min -clock ${port}_clk $outputs
    }
}

# scan data
set scan_in [get_ports {rxe_data[*] rxw_data[*] rxa_data[*]}]
set scan_out [get_ports {txe_data[*] txw_data[*] txd_data[*]}]
set scan_data_pins [get_pins */SCD]
if {$mode eq "shift"} {
    set_input_delay 10.0 -max -clock scan_clk $scan_in
    set_input_delay 1.0 -min -clock scan_clk $scan_in
    set_output_delay 10.0 -max -clock scan_clk $scan_out
    set_output_delay -1.0 -min -clock scan_clk $scan_out
} elseif {$mode eq "func"} {
    # no register samples its scan input while scan_en is held low, but the kit's Liberty puts no
    # condition on the scan input's setup and hold, so the case analysis alone leaves them timed
    set_false_path -from [all_registers] -to $scan_data_pins

    # the receive data pins carry their line clock to chain heads in other clocks, so those crossings keep
    # a bound of one shift period. it is set from the clocks, since a bound from the pins would make them
    # asynchronous inputs
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {rxe_clk rxw_clk rxa_clk}] -to $scan_data_pins
    set_false_path -hold -from [get_clocks {rxe_clk rxw_clk rxa_clk}] -to $scan_data_pins
} else {
    # a chain may start in any clock, and the tester changes its data 1.0 ns after the edge of every
    # clock, so the scan inputs are timed for hold against every pad clock, and the flow repairs hold
    # at each chain head against its own clock. a scan input's paths from one clock into another are
    # not paths of the design
    foreach clock $pad_clocks {
        set_input_delay 1.0 -min -clock $clock -add_delay $scan_in
        set_false_path -from [get_clocks $clock] -through $scan_in \
            -to [get_clocks [lsearch -all -inline -not -exact $pad_clocks $clock]]
    }
}

# host interface, spi mode 0
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
if {$mode eq "shift"} {
    set_input_delay 10.0 -max -clock spi_sclk -clock_fall $spi_inputs
    set_input_delay 1.0 -min -clock spi_sclk -clock_fall $spi_inputs
    set_output_delay 10.0 -max -clock spi_sclk [get_ports spi_miso]
    set_output_delay -1.0 -min -clock spi_sclk [get_ports spi_miso]
} else {
    set_input_delay 22.0 -max -clock spi_sclk -clock_fall $spi_inputs
    set_input_delay 0.0 -min -clock spi_sclk -clock_fall $spi_inputs
    set_output_delay 18.0 -max -clock spi_sclk [get_ports spi_miso]
    set_output_delay 0.0 -min -clock spi_sclk [get_ports spi_miso]
}

# irq_n is a level that the host reads at any time, so it is bounded to one core cycle from its register
set_max_delay $core_period -ignore_clock_latency -to [get_ports irq_n]

# frame sync and chip reset
# both pins are asynchronous and enter through synchronizers, so only their wires are bounded, to one core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports {fsync rst_n}]

if {$mode eq "flow"} {
    # the flow's own check of unconstrained endpoints needs an arrival on fsync and a required time on the
    # forwarded clock pins; both are nominal, since the max delay above bounds fsync and the clock pins
    # carry their generated clocks
    set_input_delay 0.0 -clock ref_clk [get_ports fsync]
    set_output_delay 0.0 -clock ref_clk [get_ports {txe_clk txw_clk txd_clk}]
}

# crossings
# each crossing between unrelated clocks is bounded to one period of the core clock, the faster side of
# every pair, which keeps the bits of a Gray pointer less than one of their own cycles apart. hold is not
# checked across, because the receiving synchronizer or the qualifying handshake absorbs any skew.
# the bounds stay in shift, although the tester then drives every clock from one time base. every
# register takes its scan input there and each chain lies within one clock, so the paths between clocks
# end on data inputs that are not sampled. they keep the functional bound rather than a hold check
# between trees that are balanced only within each clock, which the flow would not repair
set receive_clocks [get_clocks {rxe_clk rxw_clk rxa_clk}]

# receive FIFO write pointers and words into the core
set_max_delay $core_period -ignore_clock_latency -from $receive_clocks -to [get_clocks clk]
set_false_path -hold -from $receive_clocks -to [get_clocks clk]

# receive FIFO read pointers and port soft resets back to the line clocks
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $receive_clocks
set_false_path -hold -from [get_clocks clk] -to $receive_clocks

# transmit FIFO words and pointers, offset update and port soft resets to the reference clock
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ref_clk]

# transmit FIFO read pointers and column requests with their held position into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]

# spi request toggle with its held address and data into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# spi response toggle with its held read data back to the host clock
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
