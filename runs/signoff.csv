name,figure,value
fcc,bench_deflection_latency_cycles,2
fcc,bench_density_cycles_per_node,8
fcc,bench_shot_latency_cycles,9
fcc,bench_shots_per_kcycle,937
fcc,bench_wrapped_shots,722
fcc,cell_area_um2,726990
fcc,core_area_um2,2.67498e+06
fcc,die_area_um2,2.74623e+06
fcc,excepted_endpoints,0
fcc,exceptions,4
fcc,hold_slack_ns,0.047118
fcc,period_ns,8.7
fcc,power_mw,44.0582
fcc,setup_slack_ns,0.293984
fcc,synth_cells,37677
fcc,timed_endpoints,23206
fcc,wire_length_um,3.23152e+06
fcc_eco,bench_deflection_latency_cycles,2
fcc_eco,bench_density_cycles_per_node,8
fcc_eco,bench_saturated_shots,722
fcc_eco,bench_shot_latency_cycles,9
fcc_eco,bench_shots_per_kcycle,937
fcc_eco,cell_area_um2,730474
fcc_eco,core_area_um2,2.67498e+06
fcc_eco,die_area_um2,2.74623e+06
fcc_eco,eco_cells_added_or_moved,269
fcc_eco,excepted_endpoints,0
fcc_eco,exceptions,4
fcc_eco,hold_slack_ns,0.047345
fcc_eco,period_ns,8.7
fcc_eco,power_mw,44.1589
fcc_eco,setup_slack_ns,0.212334
fcc_eco,synth_cells,38042
fcc_eco,timed_endpoints,23270
fcc_eco,wire_length_um,3.25577e+06
