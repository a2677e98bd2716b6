name,figure,value
rtr_part,bench_decisions_per_port_cycle,1
rtr_part,bench_latency_cycles,9
rtr_part,cell_area_um2,2752.95
rtr_part,core_area_um2,14556.7
rtr_part,die_area_um2,15083.9
rtr_part,excepted_endpoints,0
rtr_part,exceptions,2
rtr_part,hold_slack_ns,0.00592
rtr_part,period_ns,1
rtr_part,power_mw,103.628
rtr_part,setup_slack_ns,0.110729
rtr_part,synth_cells,12836
rtr_part,timed_endpoints,16804
rtr_part,wire_length_um,178883
rtr_part_eco1,bench_decisions_per_port_cycle,1
rtr_part_eco1,bench_latency_cycles,9
rtr_part_eco1,cell_area_um2,2757.21
rtr_part_eco1,core_area_um2,14556.7
rtr_part_eco1,die_area_um2,15083.9
rtr_part_eco1,excepted_endpoints,0
rtr_part_eco1,exceptions,2
rtr_part_eco1,hold_slack_ns,0.007104
rtr_part_eco1,period_ns,1
rtr_part_eco1,power_mw,55.0491
rtr_part_eco1,setup_slack_ns,0.107614
rtr_part_eco1,synth_cells,12846
rtr_part_eco1,timed_endpoints,16844
rtr_part_eco1,wire_length_um,179078
rtr_part_rec,bench_decisions_per_port_cycle,1
rtr_part_rec,bench_latency_cycles,9
rtr_part_rec,cell_area_um2,2601.58
rtr_part_rec,core_area_um2,14556.7
rtr_part_rec,die_area_um2,15083.9
rtr_part_rec,excepted_endpoints,0
rtr_part_rec,exceptions,2
rtr_part_rec,hold_slack_ns,0.006058
rtr_part_rec,period_ns,1
rtr_part_rec,power_mw,54.9459
rtr_part_rec,setup_slack_ns,0.041955
rtr_part_rec,synth_cells,12962
rtr_part_rec,timed_endpoints,17100
rtr_part_rec,wire_length_um,168762
rtr_part_shrink,bench_decisions_per_port_cycle,1
rtr_part_shrink,bench_latency_cycles,9
rtr_part_shrink,cell_area_um2,2801.82
rtr_part_shrink,core_area_um2,13017
rtr_part_shrink,die_area_um2,13518.6
rtr_part_shrink,excepted_endpoints,0
rtr_part_shrink,exceptions,2
rtr_part_shrink,hold_slack_ns,0.010246
rtr_part_shrink,period_ns,1
rtr_part_shrink,power_mw,103.874
rtr_part_shrink,setup_slack_ns,0.070879
rtr_part_shrink,synth_cells,12836
rtr_part_shrink,timed_endpoints,16804
rtr_part_shrink,wire_length_um,207763
rtr_part_shrink_eco1,bench_decisions_per_port_cycle,1
rtr_part_shrink_eco1,bench_latency_cycles,9
rtr_part_shrink_eco1,cell_area_um2,2806.31
rtr_part_shrink_eco1,core_area_um2,13017
rtr_part_shrink_eco1,die_area_um2,13518.6
rtr_part_shrink_eco1,excepted_endpoints,0
rtr_part_shrink_eco1,exceptions,2
rtr_part_shrink_eco1,hold_slack_ns,0.008863
rtr_part_shrink_eco1,period_ns,1
rtr_part_shrink_eco1,power_mw,55.3054
rtr_part_shrink_eco1,setup_slack_ns,0.070382
rtr_part_shrink_eco1,synth_cells,12846
rtr_part_shrink_eco1,timed_endpoints,16844
rtr_part_shrink_eco1,wire_length_um,208046
rtr_part_shrink_rec,bench_decisions_per_port_cycle,1
rtr_part_shrink_rec,bench_latency_cycles,9
rtr_part_shrink_rec,cell_area_um2,2605.07
rtr_part_shrink_rec,core_area_um2,13017
rtr_part_shrink_rec,die_area_um2,13518.6
rtr_part_shrink_rec,excepted_endpoints,0
rtr_part_shrink_rec,exceptions,2
rtr_part_shrink_rec,hold_slack_ns,0.007172
rtr_part_shrink_rec,period_ns,1
rtr_part_shrink_rec,power_mw,55.0321
rtr_part_shrink_rec,setup_slack_ns,0.053718
rtr_part_shrink_rec,synth_cells,12962
rtr_part_shrink_rec,timed_endpoints,17100
rtr_part_shrink_rec,wire_length_um,190961
rtr_tile,bench_decisions_per_port_cycle,1
rtr_tile,bench_latency_cycles,9
rtr_tile,cell_area_um2,4067.21
rtr_tile,core_area_um2,95139.7
rtr_tile,die_area_um2,95941.3
rtr_tile,excepted_endpoints,112
rtr_tile,exceptions,12
rtr_tile,hold_slack_ns,0.006677
rtr_tile,max_delays_ns,1
rtr_tile,period_ns,1
rtr_tile,power_mw,432.136
rtr_tile,setup_slack_ns,0.034708
rtr_tile,synth_cells,16368
rtr_tile,timed_endpoints,35014
rtr_tile,wire_length_um,657128
rtr_tile_eco1,bench_decisions_per_port_cycle,1
rtr_tile_eco1,bench_latency_cycles,9
rtr_tile_eco1,cell_area_um2,4067.59
rtr_tile_eco1,core_area_um2,95139.7
rtr_tile_eco1,die_area_um2,95941.3
rtr_tile_eco1,excepted_endpoints,112
rtr_tile_eco1,exceptions,12
rtr_tile_eco1,hold_slack_ns,0.006677
rtr_tile_eco1,max_delays_ns,1
rtr_tile_eco1,period_ns,1
rtr_tile_eco1,power_mw,233.725
rtr_tile_eco1,setup_slack_ns,0.043058
rtr_tile_eco1,synth_cells,16392
rtr_tile_eco1,timed_endpoints,35018
rtr_tile_eco1,wire_length_um,657190
rtr_tile_rec,bench_decisions_per_port_cycle,1
rtr_tile_rec,bench_latency_cycles,9
rtr_tile_rec,cell_area_um2,4012.58
rtr_tile_rec,core_area_um2,95139.7
rtr_tile_rec,die_area_um2,95941.3
rtr_tile_rec,excepted_endpoints,112
rtr_tile_rec,exceptions,12
rtr_tile_rec,hold_slack_ns,0.001612
rtr_tile_rec,max_delays_ns,1
rtr_tile_rec,period_ns,1
rtr_tile_rec,power_mw,233.308
rtr_tile_rec,setup_slack_ns,0.04101
rtr_tile_rec,synth_cells,16388
rtr_tile_rec,timed_endpoints,35018
rtr_tile_rec,wire_length_um,647449
rtr_tile_shrink,bench_decisions_per_port_cycle,1
rtr_tile_shrink,bench_latency_cycles,9
rtr_tile_shrink,cell_area_um2,4110.7
rtr_tile_shrink,core_area_um2,87795.6
rtr_tile_shrink,die_area_um2,88586.9
rtr_tile_shrink,excepted_endpoints,112
rtr_tile_shrink,exceptions,12
rtr_tile_shrink,hold_slack_ns,0.007013
rtr_tile_shrink,max_delays_ns,1
rtr_tile_shrink,period_ns,1
rtr_tile_shrink,power_mw,433.228
rtr_tile_shrink,setup_slack_ns,0.033623
rtr_tile_shrink,synth_cells,16368
rtr_tile_shrink,timed_endpoints,35014
rtr_tile_shrink,wire_length_um,677221
rtr_tile_shrink_eco1,bench_decisions_per_port_cycle,1
rtr_tile_shrink_eco1,bench_latency_cycles,9
rtr_tile_shrink_eco1,cell_area_um2,4111.08
rtr_tile_shrink_eco1,core_area_um2,87795.6
rtr_tile_shrink_eco1,die_area_um2,88586.9
rtr_tile_shrink_eco1,excepted_endpoints,112
rtr_tile_shrink_eco1,exceptions,12
rtr_tile_shrink_eco1,hold_slack_ns,0.0059
rtr_tile_shrink_eco1,max_delays_ns,1
rtr_tile_shrink_eco1,period_ns,1
rtr_tile_shrink_eco1,power_mw,234.856
rtr_tile_shrink_eco1,setup_slack_ns,0.060965
rtr_tile_shrink_eco1,synth_cells,16392
rtr_tile_shrink_eco1,timed_endpoints,35018
rtr_tile_shrink_eco1,wire_length_um,677276
rtr_tile_shrink_rec,bench_decisions_per_port_cycle,1
rtr_tile_shrink_rec,bench_latency_cycles,9
rtr_tile_shrink_rec,cell_area_um2,3979.42
rtr_tile_shrink_rec,core_area_um2,87795.6
rtr_tile_shrink_rec,die_area_um2,88586.9
rtr_tile_shrink_rec,excepted_endpoints,112
rtr_tile_shrink_rec,exceptions,12
rtr_tile_shrink_rec,hold_slack_ns,0.002524
rtr_tile_shrink_rec,max_delays_ns,1
rtr_tile_shrink_rec,period_ns,1
rtr_tile_shrink_rec,power_mw,233.638
rtr_tile_shrink_rec,setup_slack_ns,0.035883
rtr_tile_shrink_rec,synth_cells,16388
rtr_tile_shrink_rec,timed_endpoints,35018
rtr_tile_shrink_rec,wire_length_um,689540
