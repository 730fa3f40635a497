name,figure,value
brc_lane,bench_latency_cycles,18
brc_lane,bench_samples_per_cycle,2
brc_lane,cell_area_um2,2691.13
brc_lane,core_area_um2,4296.52
brc_lane,die_area_um2,4586.14
brc_lane,excepted_endpoints,104
brc_lane,exceptions,23
brc_lane,hold_slack_ns,0.012811
brc_lane,max_delays_ns,1.317
brc_lane,period_ns,0.94117
brc_lane,power_mw,10.7317
brc_lane,setup_slack_ns,0.017025
brc_lane,synth_cells,17077
brc_lane,timed_endpoints,8715
brc_lane,wire_length_um,67575.7
brc_lane_1g25,bench_latency_cycles,18
brc_lane_1g25,bench_samples_per_cycle,2
brc_lane_1g25,cell_area_um2,2759.09
brc_lane_1g25,core_area_um2,4296.52
brc_lane_1g25,die_area_um2,4586.14
brc_lane_1g25,excepted_endpoints,104
brc_lane_1g25,exceptions,23
brc_lane_1g25,hold_slack_ns,0.009244
brc_lane_1g25,max_delays_ns,1.12
brc_lane_1g25,period_ns,0.8
brc_lane_1g25,power_mw,13.346
brc_lane_1g25,setup_slack_ns,0.018503
brc_lane_1g25,synth_cells,17077
brc_lane_1g25,timed_endpoints,8715
brc_lane_1g25,wire_length_um,70498.3
brc_top,bench_latency_cycles,18
brc_top,bench_samples_per_cycle,2
brc_top,cell_area_um2,7251.13
brc_top,core_area_um2,71708.1
brc_top,die_area_um2,95360.2
brc_top,excepted_endpoints,212
brc_top,exceptions,9
brc_top,hold_slack_ns,0.008879
brc_top,max_delays_ns,0.565
brc_top,period_ns,0.94117
brc_top,power_mw,179.697
brc_top,setup_slack_ns,0.014473
brc_top,synth_cells,27388
brc_top,timed_endpoints,30394
brc_top,wire_length_um,631710
brc_top_1g25,bench_latency_cycles,18
brc_top_1g25,bench_samples_per_cycle,2
brc_top_1g25,cell_area_um2,7315.89
brc_top_1g25,core_area_um2,71708.1
brc_top_1g25,die_area_um2,95360.2
brc_top_1g25,excepted_endpoints,212
brc_top_1g25,exceptions,9
brc_top_1g25,hold_slack_ns,0.001859
brc_top_1g25,max_delays_ns,0.48
brc_top_1g25,period_ns,0.8
brc_top_1g25,power_mw,208.75
brc_top_1g25,setup_slack_ns,0.010802
brc_top_1g25,synth_cells,27388
brc_top_1g25,timed_endpoints,30394
brc_top_1g25,wire_length_um,611584
brc_top_eco-status_clear,bench_latency_cycles,18
brc_top_eco-status_clear,bench_samples_per_cycle,2
brc_top_eco-status_clear,cell_area_um2,7190.62
brc_top_eco-status_clear,core_area_um2,71708.1
brc_top_eco-status_clear,die_area_um2,95360.2
brc_top_eco-status_clear,excepted_endpoints,212
brc_top_eco-status_clear,exceptions,9
brc_top_eco-status_clear,hold_slack_ns,0.010713
brc_top_eco-status_clear,max_delays_ns,0.565
brc_top_eco-status_clear,period_ns,0.94117
brc_top_eco-status_clear,power_mw,181.063
brc_top_eco-status_clear,setup_slack_ns,0.035079
brc_top_eco-status_clear,synth_cells,27402
brc_top_eco-status_clear,timed_endpoints,30274
brc_top_eco-status_clear,wire_length_um,628442
