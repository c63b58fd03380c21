name,figure,value
fkns,bench_cycles,76722
fkns,bench_power_from_ns,41148
fkns,bench_power_to_ns,66201
fkns,bench_samples_per_kcycle,2461
fkns,bench_tile_interval,1664
fkns,cell_area_um2,3584.32
fkns,core_area_um2,185924
fkns,die_area_um2,187091
fkns,excepted_endpoints,660
fkns,exceptions,21
fkns,hold_slack_ns,0.011517
fkns,max_delays_ns,0.941
fkns,multicycles,14
fkns,period_ns,0.941
fkns,power_mw,250.147
fkns,setup_slack_ns,0.014646
fkns,synth_cells,17977
fkns,timed_endpoints,41184
fkns,wire_length_um,343682
fkns_part,bench_cycles,76722
fkns_part,bench_power_from_ns,41148
fkns_part,bench_power_to_ns,66201
fkns_part,bench_samples_per_kcycle,2461
fkns_part,bench_tile_interval,1664
fkns_part,cell_area_um2,9962.22
fkns_part,core_area_um2,33733.2
fkns_part,die_area_um2,34131.1
fkns_part,excepted_endpoints,8
fkns_part,exceptions,7
fkns_part,hold_slack_ns,0.011206
fkns_part,multicycles,3
fkns_part,period_ns,0.941
fkns_part,power_mw,56.6751
fkns_part,setup_slack_ns,0.030321
fkns_part,synth_cells,57849
fkns_part,timed_endpoints,90866
fkns_part,wire_length_um,476731
