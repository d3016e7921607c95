name,figure,value
cgt_cluster,bench_iteration_cycles,2279
cgt_cluster,bench_reduction_cycles,204
cgt_cluster,bench_sweep_cycles,2048
cgt_cluster,cell_area_um2,5276.44
cgt_cluster,core_area_um2,28916.1
cgt_cluster,die_area_um2,181152
cgt_cluster,excepted_endpoints,608
cgt_cluster,exceptions,26
cgt_cluster,hold_slack_ns,0.010643
cgt_cluster,max_delays_ns,1.176
cgt_cluster,period_ns,1.176
cgt_cluster,power_mw,409.628
cgt_cluster,setup_slack_ns,0.06288
cgt_cluster,synth_cells,22800
cgt_cluster,timed_endpoints,35790
cgt_cluster,wire_length_um,544574
cgt_tile,bench_iteration_cycles,2279
cgt_tile,bench_reduction_cycles,204
cgt_tile,bench_sweep_cycles,2048
cgt_tile,cell_area_um2,4947.93
cgt_tile,core_area_um2,16865.6
cgt_tile,die_area_um2,16898
cgt_tile,excepted_endpoints,0
cgt_tile,exceptions,2
cgt_tile,hold_slack_ns,0.007555
cgt_tile,period_ns,1.176
cgt_tile,power_mw,50.0957
cgt_tile,setup_slack_ns,0.057329
cgt_tile,synth_cells,27577
cgt_tile,timed_endpoints,28480
cgt_tile,wire_length_um,259452
