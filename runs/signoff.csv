name,figure,value
mandolin_lane,bench_latency_cycles,70
mandolin_lane,bench_superpixel_cycles,63
mandolin_lane,bench_superpixel_cycles_4x4,26
mandolin_lane,cell_area_um2,2592.86
mandolin_lane,core_area_um2,6141.1
mandolin_lane,die_area_um2,6517.38
mandolin_lane,excepted_endpoints,0
mandolin_lane,exceptions,4
mandolin_lane,hold_slack_ns,0.004531
mandolin_lane,period_ns,0.88889
mandolin_lane,power_mw,29.8897
mandolin_lane,setup_slack_ns,0.008868
mandolin_lane,synth_cells,15385
mandolin_lane,timed_endpoints,10048
mandolin_lane,wire_length_um,102084
