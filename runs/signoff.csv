name,figure,value
brc_lane,bench_latency_cycles,18
brc_lane,bench_samples_per_cycle,2
brc_lane,cell_area_um2,2683.27
brc_lane,core_area_um2,4296.52
brc_lane,die_area_um2,4586.14
brc_lane,excepted_endpoints,100
brc_lane,exceptions,21
brc_lane,hold_slack_ns,0.011708
brc_lane,max_delays_ns,1.317
brc_lane,period_ns,0.94117
brc_lane,power_mw,10.8679
brc_lane,setup_slack_ns,0.02432
brc_lane,synth_cells,17139
brc_lane,timed_endpoints,8703
brc_lane,wire_length_um,67593.1
brc_top,bench_latency_cycles,18
brc_top,bench_samples_per_cycle,2
brc_top,cell_area_um2,6877.53
brc_top,core_area_um2,71708.1
brc_top,die_area_um2,95360.2
brc_top,excepted_endpoints,212
brc_top,exceptions,9
brc_top,hold_slack_ns,0.010655
brc_top,max_delays_ns,0.565
brc_top,period_ns,0.94117
brc_top,power_mw,219.813
brc_top,setup_slack_ns,0.053349
brc_top,synth_cells,28164
brc_top,timed_endpoints,30230
brc_top,wire_length_um,625402
