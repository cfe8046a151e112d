name,figure,value
mandolin_engine,bench_matrix_cycles,89
mandolin_engine,cell_area_um2,4257.7
mandolin_engine,core_area_um2,23204.4
mandolin_engine,die_area_um2,23903
mandolin_engine,excepted_endpoints,0
mandolin_engine,exceptions,4
mandolin_engine,hold_slack_ns,0.008129
mandolin_engine,period_ns,0.88889
mandolin_engine,power_mw,75.5913
mandolin_engine,setup_slack_ns,0.010863
mandolin_engine,synth_cells,25942
mandolin_engine,timed_endpoints,14442
mandolin_engine,wire_length_um,232858
mandolin_lane,bench_latency_cycles,70
mandolin_lane,bench_superpixel_cycles,63
mandolin_lane,bench_superpixel_cycles_4x4,26
mandolin_lane,cell_area_um2,2569.03
mandolin_lane,core_area_um2,6141.1
mandolin_lane,die_area_um2,6517.38
mandolin_lane,excepted_endpoints,0
mandolin_lane,exceptions,4
mandolin_lane,hold_slack_ns,0.006761
mandolin_lane,period_ns,0.88889
mandolin_lane,power_mw,29.5764
mandolin_lane,setup_slack_ns,0.042787
mandolin_lane,synth_cells,15708
mandolin_lane,timed_endpoints,10048
mandolin_lane,wire_length_um,90311.9
mandolin_lane_eco,bench_latency_cycles,70
mandolin_lane_eco,bench_superpixel_cycles,63
mandolin_lane_eco,bench_superpixel_cycles_4x4,26
mandolin_lane_eco,cell_area_um2,2569.05
mandolin_lane_eco,core_area_um2,6141.1
mandolin_lane_eco,die_area_um2,6517.38
mandolin_lane_eco,eco_cells,2
mandolin_lane_eco,excepted_endpoints,0
mandolin_lane_eco,exceptions,4
mandolin_lane_eco,hold_slack_ns,0.005891
mandolin_lane_eco,period_ns,0.88889
mandolin_lane_eco,power_mw,29.577
mandolin_lane_eco,setup_slack_ns,0.04108
mandolin_lane_eco,synth_cells,15578
mandolin_lane_eco,timed_endpoints,10048
mandolin_lane_eco,wire_length_um,90361.8
mandolin_top,bench_pixel_rate_mpix,1600
mandolin_top,bench_stall_beats,0
mandolin_top,cell_area_um2,4520.11
mandolin_top,core_area_um2,123257
mandolin_top,die_area_um2,125000
mandolin_top,excepted_endpoints,460
mandolin_top,exceptions,20
mandolin_top,hold_slack_ns,0.004094
mandolin_top,max_delays_ns,10.8889
mandolin_top,period_ns,0.88889
mandolin_top,power_mw,242.486
mandolin_top,setup_slack_ns,0.012011
mandolin_top,synth_cells,17910
mandolin_top,timed_endpoints,29620
mandolin_top,wire_length_um,261587
mandolin_top_eco,bench_pixel_rate_mpix,1600
mandolin_top_eco,bench_stall_beats,0
mandolin_top_eco,cell_area_um2,4525.81
mandolin_top_eco,core_area_um2,123257
mandolin_top_eco,die_area_um2,125000
mandolin_top_eco,eco_cells,55
mandolin_top_eco,excepted_endpoints,460
mandolin_top_eco,exceptions,20
mandolin_top_eco,hold_slack_ns,0.003921
mandolin_top_eco,max_delays_ns,10.8889
mandolin_top_eco,period_ns,0.88889
mandolin_top_eco,power_mw,242.496
mandolin_top_eco,setup_slack_ns,0.00543
mandolin_top_eco,synth_cells,17929
mandolin_top_eco,timed_endpoints,29626
mandolin_top_eco,wire_length_um,262303
