name,figure,value
cgt_cluster,bench_iteration_cycles,2021
cgt_cluster,bench_reduction_cycles,204
cgt_cluster,bench_sweep_cycles,1792
cgt_cluster,cell_area_um2,5073.61
cgt_cluster,core_area_um2,104451
cgt_cluster,die_area_release_um2,191160
cgt_cluster,die_area_um2,191160
cgt_cluster,excepted_endpoints,608
cgt_cluster,exceptions,26
cgt_cluster,hold_slack_ns,0.00642
cgt_cluster,max_delays_ns,1.176
cgt_cluster,outline_aspect,2.19661
cgt_cluster,period_ns,1.176
cgt_cluster,power_mw,422.527
cgt_cluster,setup_slack_ns,0.068064
cgt_cluster,synth_cells,22811
cgt_cluster,timed_endpoints,35790
cgt_cluster,wire_length_um,536142
cgt_tile,bench_sweep_cycles,1792
cgt_tile,cell_area_um2,5981.93
cgt_tile,core_area_um2,18793
cgt_tile,die_area_um2,18875
cgt_tile,excepted_endpoints,0
cgt_tile,exceptions,2
cgt_tile,hold_slack_ns,0.008376
cgt_tile,outline_over_54pct_um2,-438.789
cgt_tile,period_ns,1.176
cgt_tile,power_mw,51.6941
cgt_tile,setup_slack_ns,0.061272
cgt_tile,synth_cells,35444
cgt_tile,timed_endpoints,32414
cgt_tile,wire_length_um,299067
