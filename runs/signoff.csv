name,figure,value
dtu_slice,bench_bist_cycles,1433
dtu_slice,bench_writes_per_cycle,1
dtu_slice,bench_writes_per_cycle_bitmap_quarter,0.9443
dtu_slice,bench_writes_per_cycle_one_slice,1
dtu_slice,cell_area_um2,2597.12
dtu_slice,core_area_um2,13515.3
dtu_slice,die_area_um2,14022.2
dtu_slice,excepted_endpoints,0
dtu_slice,exceptions,9
dtu_slice,hold_slack_ns,0.008736
dtu_slice,period_ns,1
dtu_slice,power_mw,13.9649
dtu_slice,setup_slack_ns,0.047891
dtu_slice,synth_cells,13387
dtu_slice,timed_endpoints,21351
dtu_slice,wire_length_um,146904
sirente_dtu,bench_bist_cycles,1433
sirente_dtu,bench_writes_per_cycle,1
sirente_dtu,bench_writes_per_cycle_bitmap_quarter,0.9443
sirente_dtu,bench_writes_per_cycle_one_slice,1
sirente_dtu,cell_area_um2,8460
sirente_dtu,core_area_um2,141746
sirente_dtu,die_area_um2,143477
sirente_dtu,excepted_endpoints,506
sirente_dtu,exceptions,25
sirente_dtu,hold_slack_ns,0.006241
sirente_dtu,max_delays_ns,1
sirente_dtu,period_ns,1
sirente_dtu,power_mw,123.231
sirente_dtu,setup_slack_ns,0.019178
sirente_dtu,synth_cells,32764
sirente_dtu,timed_endpoints,87897
sirente_dtu,wire_length_um,666347
sirente_dtu_eco,bench_bist_cycles,1433
sirente_dtu_eco,bench_writes_per_cycle,1
sirente_dtu_eco,bench_writes_per_cycle_bitmap_quarter,0.943
sirente_dtu_eco,cell_area_um2,9155.93
sirente_dtu_eco,core_area_um2,141746
sirente_dtu_eco,die_area_um2,143477
sirente_dtu_eco,excepted_endpoints,502
sirente_dtu_eco,exceptions,25
sirente_dtu_eco,hold_slack_ns,0.002387
sirente_dtu_eco,max_delays_ns,1
sirente_dtu_eco,period_ns,1
sirente_dtu_eco,power_mw,124.351
sirente_dtu_eco,setup_slack_ns,0.036772
sirente_dtu_eco,synth_cells,32653
sirente_dtu_eco,timed_endpoints,87895
sirente_dtu_eco,wire_length_um,721737
