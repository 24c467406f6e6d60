name,figure,value
dtu_slice,bench_bist_cycles,1433
dtu_slice,bench_writes_per_cycle,1
dtu_slice,bench_writes_per_cycle_bitmap_quarter,0.943
dtu_slice,cell_area_um2,2549.6
dtu_slice,core_area_um2,13515.3
dtu_slice,die_area_um2,14022.2
dtu_slice,excepted_endpoints,0
dtu_slice,exceptions,9
dtu_slice,hold_slack_ns,0.009537
dtu_slice,period_ns,1
dtu_slice,power_mw,13.9499
dtu_slice,setup_slack_ns,0.055302
dtu_slice,synth_cells,13407
dtu_slice,timed_endpoints,21189
dtu_slice,wire_length_um,144876
sirente_dtu,bench_bist_cycles,1433
sirente_dtu,bench_writes_per_cycle,1
sirente_dtu,bench_writes_per_cycle_bitmap_quarter,0.943
sirente_dtu,cell_area_um2,8470.82
sirente_dtu,core_area_um2,141746
sirente_dtu,die_area_um2,143477
sirente_dtu,excepted_endpoints,502
sirente_dtu,exceptions,25
sirente_dtu,hold_slack_ns,0.005122
sirente_dtu,max_delays_ns,1
sirente_dtu,period_ns,1
sirente_dtu,power_mw,123.221
sirente_dtu,setup_slack_ns,0.014756
sirente_dtu,synth_cells,32653
sirente_dtu,timed_endpoints,87895
sirente_dtu,wire_length_um,670463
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
