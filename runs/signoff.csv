name,figure,value
fme,bench_cycles_per_mb,285
fme,bench_latency_cycles,268
fme,bench_same_channel_cycles,405
fme,cell_area_um2,1.53352e+06
fme,core_area_um2,4.77028e+06
fme,die_area_um2,4.80781e+06
fme,excepted_endpoints,5101
fme,exceptions,22
fme,hold_slack_ns,0.027088
fme,max_delays_ns,67.14
fme,period_ns,7.14
fme,power_mw,132.779
fme,setup_slack_ns,0.184529
fme,synth_cells,74826
fme,timed_endpoints,48825
fme,wire_length_um,6.34186e+06
fme_eco,bench_cycles_per_mb,285
fme_eco,bench_latency_cycles,268
fme_eco,bench_same_channel_cycles,405
fme_eco,cell_area_um2,1.53811e+06
fme_eco,core_area_um2,4.77028e+06
fme_eco,die_area_um2,4.80781e+06
fme_eco,eco_changed_pct,0.725684
fme_eco,excepted_endpoints,5101
fme_eco,exceptions,22
fme_eco,hold_slack_ns,0.028029
fme_eco,max_delays_ns,67.14
fme_eco,period_ns,7.14
fme_eco,power_mw,132.869
fme_eco,setup_slack_ns,0.188303
fme_eco,synth_cells,74826
fme_eco,timed_endpoints,48825
fme_eco,wire_length_um,6.34808e+06
