name,figure,value
dtu_slice,bench_bist_cycles,1433
dtu_slice,bench_writes_per_cycle,1
dtu_slice,bench_writes_per_cycle_bitmap_quarter,0.943
dtu_slice,cell_area_um2,2574.01
dtu_slice,core_area_um2,13515.3
dtu_slice,die_area_um2,14022.2
dtu_slice,excepted_endpoints,0
dtu_slice,exceptions,9
dtu_slice,hold_slack_ns,0.010183
dtu_slice,period_ns,1
dtu_slice,power_mw,14.519
dtu_slice,setup_slack_ns,0.051442
dtu_slice,synth_cells,13508
dtu_slice,timed_endpoints,22041
dtu_slice,wire_length_um,142832
sirente_dtu,bench_bist_cycles,1433
sirente_dtu,bench_writes_per_cycle,1
sirente_dtu,bench_writes_per_cycle_bitmap_quarter,0.943
sirente_dtu,cell_area_um2,9091.24
sirente_dtu,core_area_um2,141746
sirente_dtu,die_area_um2,143477
sirente_dtu,excepted_endpoints,502
sirente_dtu,exceptions,25
sirente_dtu,hold_slack_ns,0.00082
sirente_dtu,max_delays_ns,1
sirente_dtu,period_ns,1
sirente_dtu,power_mw,130.837
sirente_dtu,setup_slack_ns,0.064257
sirente_dtu,synth_cells,33463
sirente_dtu,timed_endpoints,87244
sirente_dtu,wire_length_um,678272
sirente_dtu_eco,bench_bist_cycles,1433
sirente_dtu_eco,bench_writes_per_cycle,1
sirente_dtu_eco,bench_writes_per_cycle_bitmap_quarter,0.943
sirente_dtu_eco,cell_area_um2,9164.81
sirente_dtu_eco,core_area_um2,141746
sirente_dtu_eco,die_area_um2,143477
sirente_dtu_eco,excepted_endpoints,506
sirente_dtu_eco,exceptions,25
sirente_dtu_eco,hold_slack_ns,0.001821
sirente_dtu_eco,max_delays_ns,1
sirente_dtu_eco,period_ns,1
sirente_dtu_eco,power_mw,130.921
sirente_dtu_eco,setup_slack_ns,0.035663
sirente_dtu_eco,synth_cells,33251
sirente_dtu_eco,timed_endpoints,87645
sirente_dtu_eco,wire_length_um,686673
