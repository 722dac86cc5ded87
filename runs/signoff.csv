name,figure,value
minv,bench_tile_cycles,1024
minv,cell_area_um2,7622.51
minv,core_area_um2,48704
minv,die_area_um2,50682.4
minv,excepted_endpoints,498
minv,exceptions,14
minv,hold_slack_ns,0.009955
minv,max_delays_ns,13.75
minv,period_ns,1.25
minv,power_mw,81.2646
minv,setup_slack_ns,0.036717
minv,synth_cells,43968
minv,timed_endpoints,34638
minv,wire_length_um,996942
