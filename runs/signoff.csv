name,figure,value
cgt_tile,bench_iteration_cycles,2279
cgt_tile,bench_reduction_cycles,204
cgt_tile,bench_sweep_cycles,2048
cgt_tile,cell_area_um2,4949.69
cgt_tile,core_area_um2,16865.6
cgt_tile,die_area_um2,16898
cgt_tile,excepted_endpoints,0
cgt_tile,exceptions,2
cgt_tile,hold_slack_ns,0.007026
cgt_tile,period_ns,1.176
cgt_tile,power_mw,50.0957
cgt_tile,setup_slack_ns,0.054106
cgt_tile,synth_cells,27577
cgt_tile,timed_endpoints,28480
cgt_tile,wire_length_um,259423
