name,figure,value
fkns,bench_cycles,179347
fkns,bench_power_from_ns,142879
fkns,bench_power_to_ns,164575
fkns,bench_samples_per_kcycle,2842
fkns,cell_area_um2,3809.33
fkns,core_area_um2,207963
fkns,die_area_um2,209196
fkns,excepted_endpoints,608
fkns,exceptions,16
fkns,hold_slack_ns,0.010246
fkns,max_delays_ns,0.941
fkns,multicycles,11
fkns,period_ns,0.941
fkns,power_mw,192.962
fkns,setup_slack_ns,0.009393
fkns,synth_cells,18186
fkns,timed_endpoints,36263
fkns,wire_length_um,353448
fkns_part,bench_cycles,179347
fkns_part,bench_power_from_ns,142879
fkns_part,bench_power_to_ns,164575
fkns_part,bench_samples_per_kcycle,2842
fkns_part,cell_area_um2,12734.5
fkns_part,core_area_um2,38482.2
fkns_part,die_area_um2,38907.2
fkns_part,excepted_endpoints,0
fkns_part,exceptions,6
fkns_part,hold_slack_ns,0.009153
fkns_part,period_ns,0.941
fkns_part,power_mw,43.1843
fkns_part,setup_slack_ns,0.04284
fkns_part,synth_cells,71194
fkns_part,timed_endpoints,106480
fkns_part,wire_length_um,534804
