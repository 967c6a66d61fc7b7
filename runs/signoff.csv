name,figure,value
dmx_lane,bench_cycles,425779
dmx_lane,bench_lane_gsps,19.2008
dmx_lane,bench_release_latency_cycles,10
dmx_lane,cell_area_um2,3670.56
dmx_lane,core_area_um2,6253.3
dmx_lane,die_area_um2,6620.84
dmx_lane,excepted_endpoints,2094
dmx_lane,exceptions,20
dmx_lane,hold_slack_ns,0.007118
dmx_lane,max_delays_ns,17.9166
dmx_lane,period_ns,0.8333
dmx_lane,power_mw,21.7876
dmx_lane,setup_slack_ns,0.003206
dmx_lane,synth_cells,22874
dmx_lane,timed_endpoints,28007
dmx_lane,wire_length_um,152185
dmx_top,bench_cycles,425779
dmx_top,bench_lane_gsps,19.2008
dmx_top,bench_release_latency_cycles,10
dmx_top,cell_area_um2,12005.4
dmx_top,core_area_um2,195870
dmx_top,die_area_um2,197827
dmx_top,hold_slack_ns,-0.007599
dmx_top,period_ns,0.8333
dmx_top,power_mw,585.476
dmx_top,setup_slack_ns,-0.052838
dmx_top,synth_cells,44151
dmx_top,wire_length_um,3.79389e+06
