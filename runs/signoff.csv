name,figure,value
fcc,bench_deflection_latency_cycles,2
fcc,bench_density_cycles_per_node,8
fcc,bench_shot_latency_cycles,9
fcc,bench_shots_per_kcycle,937
fcc,cell_area_um2,758860
fcc,core_area_um2,2.67498e+06
fcc,die_area_um2,2.74623e+06
fcc,excepted_endpoints,0
fcc,exceptions,4
fcc,hold_slack_ns,0.035897
fcc,period_ns,8.7
fcc,power_mw,52.1588
fcc,setup_slack_ns,-1.34953
fcc,synth_cells,37423
fcc,wire_length_um,3.27534e+06
