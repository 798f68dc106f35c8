name,figure,value
lena_adm,bench_carried_mbps,622.08
lena_adm,bench_idle_end_ns,221134
lena_adm,bench_idle_start_ns,113110
lena_adm,bench_load_end_ns,648292
lena_adm,bench_load_start_ns,148295
lena_adm,bench_slips,0
lena_adm,cell_area_um2,943976
lena_adm,core_area_um2,3.44143e+06
lena_adm,die_area_um2,6.72884e+06
lena_adm,excepted_endpoints,15000
lena_adm,exceptions,19
lena_adm,hold_slack_ns,0.061649
lena_adm,max_delays_ns,47.518
lena_adm,period_ns,7.518
lena_adm,power_mw,106.303
lena_adm,setup_slack_ns,0.319769
lena_adm,synth_cells,37196
lena_adm,timed_endpoints,32280
lena_adm,wire_length_um,4.34717e+06
lena_adm-1v1,bench_carried_mbps,622.08
lena_adm-1v1,bench_idle_end_ns,221134
lena_adm-1v1,bench_idle_start_ns,113110
lena_adm-1v1,bench_load_end_ns,648292
lena_adm-1v1,bench_load_start_ns,148295
lena_adm-1v1,bench_slips,0
lena_adm-1v1,cell_area_um2,1.02334e+06
lena_adm-1v1,core_area_um2,3.47334e+06
lena_adm-1v1,die_area_um2,6.72884e+06
lena_adm-1v1,excepted_endpoints,14737
lena_adm-1v1,exceptions,19
lena_adm-1v1,hold_slack_ns,0.059403
lena_adm-1v1,max_delays_ns,47.518
lena_adm-1v1,period_ns,7.518
lena_adm-1v1,power_mw,129.573
lena_adm-1v1,setup_slack_ns,0.194222
lena_adm-1v1,synth_cells,41324
lena_adm-1v1,timed_endpoints,32005
lena_adm-1v1,wire_length_um,4.65603e+06
lena_adm-1v2,bench_carried_mbps,622.08
lena_adm-1v2,bench_idle_end_ns,221134
lena_adm-1v2,bench_idle_start_ns,113110
lena_adm-1v2,bench_load_end_ns,648292
lena_adm-1v2,bench_load_start_ns,148295
lena_adm-1v2,bench_slips,0
lena_adm-1v2,cell_area_um2,1.02334e+06
lena_adm-1v2,core_area_um2,3.47334e+06
lena_adm-1v2,die_area_um2,6.72884e+06
lena_adm-1v2,excepted_endpoints,14737
lena_adm-1v2,exceptions,19
lena_adm-1v2,hold_slack_ns,0.059402
lena_adm-1v2,max_delays_ns,47.518
lena_adm-1v2,period_ns,7.518
lena_adm-1v2,power_mw,129.573
lena_adm-1v2,setup_slack_ns,0.194222
lena_adm-1v2,synth_cells,41257
lena_adm-1v2,timed_endpoints,32005
lena_adm-1v2,wire_length_um,4.65711e+06
