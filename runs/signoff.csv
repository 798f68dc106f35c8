name,figure,value
lena_adm,bench_carried_mbps,622.08
lena_adm,bench_idle_end_ns,221134
lena_adm,bench_idle_start_ns,113110
lena_adm,bench_load_end_ns,648292
lena_adm,bench_load_start_ns,148295
lena_adm,bench_slips,0
lena_adm,cell_area_um2,964883
lena_adm,core_area_um2,3.47334e+06
lena_adm,die_area_um2,6.72884e+06
lena_adm,excepted_endpoints,14462
lena_adm,exceptions,19
lena_adm,hold_slack_ns,0.05356
lena_adm,max_delays_ns,47.518
lena_adm,period_ns,7.518
lena_adm,power_mw,117.417
lena_adm,setup_slack_ns,0.365652
lena_adm,synth_cells,40614
lena_adm,timed_endpoints,31401
lena_adm,wire_length_um,4.35316e+06
