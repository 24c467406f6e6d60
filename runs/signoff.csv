name,figure,value
dtu_slice,bench_bist_cycles,1433
dtu_slice,bench_writes_per_cycle,1
dtu_slice,bench_writes_per_cycle_bitmap_quarter,0.7888
dtu_slice,cell_area_um2,2513.27
dtu_slice,core_area_um2,13515.3
dtu_slice,die_area_um2,14022.2
dtu_slice,excepted_endpoints,0
dtu_slice,exceptions,9
dtu_slice,hold_slack_ns,0.010457
dtu_slice,period_ns,1
dtu_slice,power_mw,15.2173
dtu_slice,setup_slack_ns,0.10597
dtu_slice,synth_cells,13393
dtu_slice,timed_endpoints,22041
dtu_slice,wire_length_um,139522
