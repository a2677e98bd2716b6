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
rtr_tile,bench_decisions_per_port_cycle,1
rtr_tile,bench_latency_cycles,9
rtr_tile,cell_area_um2,4140.85
rtr_tile,core_area_um2,95139.7
rtr_tile,die_area_um2,95941.3
rtr_tile,excepted_endpoints,112
rtr_tile,exceptions,12
rtr_tile,hold_slack_ns,0.002931
rtr_tile,max_delays_ns,1
rtr_tile,period_ns,1
rtr_tile,power_mw,432.672
rtr_tile,setup_slack_ns,0.02936
rtr_tile,synth_cells,16521
rtr_tile,wire_length_um,645591
