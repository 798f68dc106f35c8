name,figure,value
lena_adm,bench_carried_mbps,622.08
lena_adm,bench_idle_end_ns,221134
lena_adm,bench_idle_start_ns,113110
lena_adm,bench_load_end_ns,648292
lena_adm,bench_load_start_ns,148295
lena_adm,bench_slips,0
lena_adm,cell_area_um2,986302
lena_adm,core_area_um2,3.4538e+06
lena_adm,die_area_um2,6.72884e+06
lena_adm,excepted_endpoints,15056
lena_adm,exceptions,19
lena_adm,hold_slack_ns,0.058919
lena_adm,max_delays_ns,47.518
lena_adm,period_ns,7.518
lena_adm,power_mw,107.219
lena_adm,setup_slack_ns,0.258961
lena_adm,synth_cells,37746
lena_adm,timed_endpoints,32455
lena_adm,wire_length_um,4.46334e+06
lena_adm_155,bench_carried_mbps,622.08
lena_adm_155,bench_load_end_ns,648292
lena_adm_155,bench_load_start_ns,148295
lena_adm_155,bench_slips,0
lena_adm_155,cell_area_um2,986302
lena_adm_155,core_area_um2,3.4538e+06
lena_adm_155,die_area_um2,6.72884e+06
lena_adm_155,excepted_endpoints,15056
lena_adm_155,exceptions,19
lena_adm_155,hold_slack_ns,0.058919
lena_adm_155,max_delays_ns,46.43
lena_adm_155,period_ns,6.43
lena_adm_155,power_mw,112.006
lena_adm_155,setup_slack_ns,0.258961
lena_adm_155,synth_cells,37746
lena_adm_155,timed_endpoints,32455
lena_adm_155,wire_length_um,4.46334e+06
