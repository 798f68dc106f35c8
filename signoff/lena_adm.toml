include = ["signoff/lena_adm.limits.toml", "signoff/lena_adm.shared.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# modes: one SDC, which reads SIGNOFF_MODE and the grade's core period; func first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/lena_adm.sdc"]
vars = { CORE_PERIOD = "7.518" }

[[mode]]
name = "shift"
sdc = ["constraints/lena_adm.sdc"]
vars = { CORE_PERIOD = "7.518" }

# the locked runs again at core periods across the range, with cases computed for each period by
# tests/make_range_cases.py (the locked cases hold at 7.518 ns alone); its files for 7.518 ns equal the locked
# cases and are not run again
[[extra_bench]]
top = "lena_adm_tb"
files = ["tb/lena_adm_tb.sv"]
defines = ["EXPECT_REVISION=16'h0040"]
timescale = "1ns/1ps"
plusargs = [
    "+test=range/ais_loc_6p428 +period_ns=6.428",
    "+test=range/both_sides_6p428 +period_ns=6.428",
    "+test=range/clock_stop_long_6p428 +period_ns=6.428",
    "+test=range/commit_6p428 +period_ns=6.428",
    "+test=range/commit_switch_6p428 +period_ns=6.428",
    "+test=range/kbytes_6p428 +period_ns=6.428",
    "+test=range/port_reset_6p428 +period_ns=6.428",
    "+test=range/sfsd_6p428 +period_ns=6.428",
    "+test=range/slip_window_6p428 +period_ns=6.428",
    "+test=range/spi_6p428 +period_ns=6.428",
    "+test=range/workload_6p428 +period_ns=6.428",
    "+test=range/ais_loc_6p430 +period_ns=6.43",
    "+test=range/both_sides_6p430 +period_ns=6.43",
    "+test=range/clock_stop_long_6p430 +period_ns=6.43",
    "+test=range/commit_6p430 +period_ns=6.43",
    "+test=range/commit_switch_6p430 +period_ns=6.43",
    "+test=range/kbytes_6p430 +period_ns=6.43",
    "+test=range/sfsd_6p430 +period_ns=6.43",
    "+test=range/slip_window_6p430 +period_ns=6.43",
    "+test=range/spi_6p430 +period_ns=6.43",
    "+test=range/workload_6p430 +period_ns=6.43",
    "+test=range/ais_loc_6p432 +period_ns=6.432",
    "+test=range/both_sides_6p432 +period_ns=6.432",
    "+test=range/clock_stop_long_6p432 +period_ns=6.432",
    "+test=range/commit_6p432 +period_ns=6.432",
    "+test=range/commit_switch_6p432 +period_ns=6.432",
    "+test=range/kbytes_6p432 +period_ns=6.432",
    "+test=range/port_reset_6p432 +period_ns=6.432",
    "+test=range/sfsd_6p432 +period_ns=6.432",
    "+test=range/slip_window_6p432 +period_ns=6.432",
    "+test=range/spi_6p432 +period_ns=6.432",
    "+test=range/workload_6p432 +period_ns=6.432",
    "+test=range/ais_loc_6p500 +period_ns=6.5",
    "+test=range/both_sides_6p500 +period_ns=6.5",
    "+test=range/clock_stop_long_6p500 +period_ns=6.5",
    "+test=range/commit_6p500 +period_ns=6.5",
    "+test=range/commit_switch_6p500 +period_ns=6.5",
    "+test=range/idle_6p500 +period_ns=6.5",
    "+test=range/kbytes_6p500 +period_ns=6.5",
    "+test=range/port_reset_6p500 +period_ns=6.5",
    "+test=range/sfsd_6p500 +period_ns=6.5",
    "+test=range/slip_window_6p500 +period_ns=6.5",
    "+test=range/spi_6p500 +period_ns=6.5",
    "+test=range/workload_6p500 +period_ns=6.5",
    "+test=range/ais_loc_6p800 +period_ns=6.8",
    "+test=range/both_sides_6p800 +period_ns=6.8",
    "+test=range/commit_6p800 +period_ns=6.8",
    "+test=range/commit_switch_6p800 +period_ns=6.8",
    "+test=range/idle_6p800 +period_ns=6.8",
    "+test=range/kbytes_6p800 +period_ns=6.8",
    "+test=range/port_reset_6p800 +period_ns=6.8",
    "+test=range/sfsd_6p800 +period_ns=6.8",
    "+test=range/slip_window_6p800 +period_ns=6.8",
    "+test=range/spi_6p800 +period_ns=6.8",
    "+test=range/workload_6p800 +period_ns=6.8",
    "+test=range/ais_loc_7p000 +period_ns=7",
    "+test=range/both_sides_7p000 +period_ns=7",
    "+test=range/clock_stop_long_7p000 +period_ns=7",
    "+test=range/commit_7p000 +period_ns=7",
    "+test=range/idle_7p000 +period_ns=7",
    "+test=range/kbytes_7p000 +period_ns=7",
    "+test=range/port_reset_7p000 +period_ns=7",
    "+test=range/sfsd_7p000 +period_ns=7",
    "+test=range/slip_window_7p000 +period_ns=7",
    "+test=range/spi_7p000 +period_ns=7",
    "+test=range/workload_7p000 +period_ns=7",
    "+test=range/ais_loc_7p300 +period_ns=7.3",
    "+test=range/both_sides_7p300 +period_ns=7.3",
    "+test=range/clock_stop_long_7p300 +period_ns=7.3",
    "+test=range/commit_7p300 +period_ns=7.3",
    "+test=range/commit_switch_7p300 +period_ns=7.3",
    "+test=range/idle_7p300 +period_ns=7.3",
    "+test=range/kbytes_7p300 +period_ns=7.3",
    "+test=range/port_reset_7p300 +period_ns=7.3",
    "+test=range/sfsd_7p300 +period_ns=7.3",
    "+test=range/slip_window_7p300 +period_ns=7.3",
    "+test=range/spi_7p300 +period_ns=7.3",
    "+test=range/workload_7p300 +period_ns=7.3",
    "+test=range/ais_loc_7p450 +period_ns=7.45",
    "+test=range/both_sides_7p450 +period_ns=7.45",
    "+test=range/clock_stop_long_7p450 +period_ns=7.45",
    "+test=range/commit_7p450 +period_ns=7.45",
    "+test=range/commit_switch_7p450 +period_ns=7.45",
    "+test=range/idle_7p450 +period_ns=7.45",
    "+test=range/kbytes_7p450 +period_ns=7.45",
    "+test=range/port_reset_7p450 +period_ns=7.45",
    "+test=range/sfsd_7p450 +period_ns=7.45",
    "+test=range/slip_window_7p450 +period_ns=7.45",
    "+test=range/spi_7p450 +period_ns=7.45",
    "+test=range/workload_7p450 +period_ns=7.45",
    "+test=range/ais_loc_7p600 +period_ns=7.6",
    "+test=range/both_sides_7p600 +period_ns=7.6",
    "+test=range/clock_stop_long_7p600 +period_ns=7.6",
    "+test=range/commit_7p600 +period_ns=7.6",
    "+test=range/idle_7p600 +period_ns=7.6",
    "+test=range/kbytes_7p600 +period_ns=7.6",
    "+test=range/port_reset_7p600 +period_ns=7.6",
    "+test=range/sfsd_7p600 +period_ns=7.6",
    "+test=range/slip_window_7p600 +period_ns=7.6",
    "+test=range/spi_7p600 +period_ns=7.6",
    "+test=range/workload_7p600 +period_ns=7.6",
    "+test=range/kbytes_12p800 +period_ns=12.8",
    "+test=range/sfsd_12p800 +period_ns=12.8",
    "+test=range/slip_window_12p800 +period_ns=12.8",
    "+test=range/spi_12p800 +period_ns=12.8",
    "+test=range/workload_12p800 +period_ns=12.8",
]

# timing corner cases of the APS engine, judged at the pins: a NODE write across an evaluation, and SIDE_STATUS and
# an evaluation at the cycle in which a window ends
[[extra_bench]]
top = "lena_adm_aps_tb"
files = ["tb/lena_adm_aps_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=node_change", "+test=window_end", "+test=window_evaluation"]

# timing corner cases of the ports, judged at the pins: a receive write against the reads after a core clock stop,
# two close restarts of the transmit timing, and the forwarded clocks at reset entry
[[extra_bench]]
top = "lena_adm_port_tb"
files = ["tb/lena_adm_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=clock_stop_write", "+test=restart_pair", "+test=reset_entry"]
