name,figure,value
fkns,bench_cycles,76722
fkns,bench_power_from_ns,41148
fkns,bench_power_to_ns,66201
fkns,bench_samples_per_kcycle,2461
fkns,bench_tile_interval,1664
fkns,cell_area_um2,3571.06
fkns,core_area_um2,185924
fkns,die_area_um2,187091
fkns,excepted_endpoints,617
fkns,exceptions,18
fkns,hold_slack_ns,0.007469
fkns,max_delays_ns,0.941
fkns,multicycles,11
fkns,period_ns,0.941
fkns,power_mw,212.773
fkns,setup_slack_ns,0.064873
fkns,synth_cells,18067
fkns,timed_endpoints,36263
fkns,wire_length_um,342615
fkns_part,bench_cycles,76722
fkns_part,bench_power_from_ns,41148
fkns_part,bench_power_to_ns,66201
fkns_part,bench_samples_per_kcycle,2461
fkns_part,bench_tile_interval,1664
fkns_part,cell_area_um2,9972.33
fkns_part,core_area_um2,33733.2
fkns_part,die_area_um2,34131.1
fkns_part,excepted_endpoints,0
fkns_part,exceptions,6
fkns_part,hold_slack_ns,0.013532
fkns_part,period_ns,0.941
fkns_part,power_mw,47.8524
fkns_part,setup_slack_ns,0.032906
fkns_part,synth_cells,57849
fkns_part,timed_endpoints,78370
fkns_part,wire_length_um,476562
