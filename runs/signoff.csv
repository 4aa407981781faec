name,figure,value
tpg,bench_cycles_per_frame,4
tpg,bench_frame_latency_cycles,274
tpg,bench_frame_latency_spread_cycles,0
tpg,cell_area_um2,1.15237e+06
tpg,core_area_um2,3.35564e+06
tpg,die_area_um2,3.47044e+06
tpg,excepted_endpoints,22316
tpg,exceptions,16
tpg,hold_slack_ns,0.035791
tpg,max_delays_ns,7.5
tpg,period_ns,7.5
tpg,power_mw,129.718
tpg,setup_slack_ns,0.138746
tpg,synth_cells,56490
tpg,timed_endpoints,66011
tpg,wire_length_um,4.08239e+06
tpg_eco,bench_cycles_per_frame,4
tpg_eco,bench_frame_latency_cycles,274
tpg_eco,bench_frame_latency_spread_cycles,0
tpg_eco,cell_area_um2,1.17452e+06
tpg_eco,core_area_um2,3.35564e+06
tpg_eco,die_area_um2,3.47044e+06
tpg_eco,excepted_endpoints,22316
tpg_eco,exceptions,16
tpg_eco,hold_slack_ns,0.035723
tpg_eco,max_delays_ns,7.5
tpg_eco,period_ns,7.5
tpg_eco,power_mw,131.675
tpg_eco,setup_slack_ns,0.073782
tpg_eco,synth_cells,56490
tpg_eco,timed_endpoints,66011
tpg_eco,wire_length_um,4.0806e+06
tpg_eco2,bench_cycles_per_frame,4
tpg_eco2,bench_frame_latency_cycles,274
tpg_eco2,bench_frame_latency_spread_cycles,0
tpg_eco2,cell_area_um2,1.1858e+06
tpg_eco2,core_area_um2,3.35564e+06
tpg_eco2,die_area_um2,3.47044e+06
tpg_eco2,excepted_endpoints,22344
tpg_eco2,exceptions,16
tpg_eco2,hold_slack_ns,0.050131
tpg_eco2,max_delays_ns,7.5
tpg_eco2,period_ns,7.5
tpg_eco2,power_mw,132.761
tpg_eco2,setup_slack_ns,0.026729
tpg_eco2,synth_cells,56139
tpg_eco2,timed_endpoints,66085
tpg_eco2,wire_length_um,4.15974e+06
tpg_eco3,bench_cycles_per_frame,4
tpg_eco3,bench_frame_latency_cycles,274
tpg_eco3,bench_frame_latency_spread_cycles,0
tpg_eco3,cell_area_um2,1.1858e+06
tpg_eco3,core_area_um2,3.35564e+06
tpg_eco3,die_area_um2,3.47044e+06
tpg_eco3,excepted_endpoints,22346
tpg_eco3,exceptions,16
tpg_eco3,hold_slack_ns,0.050051
tpg_eco3,max_delays_ns,7.5
tpg_eco3,period_ns,7.5
tpg_eco3,power_mw,131.681
tpg_eco3,setup_slack_ns,0.026779
tpg_eco3,synth_cells,57285
tpg_eco3,timed_endpoints,66091
tpg_eco3,wire_length_um,4.18416e+06
tpg_eco4,bench_cycles_per_frame,4
tpg_eco4,bench_frame_latency_cycles,274
tpg_eco4,bench_frame_latency_spread_cycles,0
tpg_eco4,cell_area_um2,1.19053e+06
tpg_eco4,core_area_um2,3.35564e+06
tpg_eco4,die_area_um2,3.47044e+06
tpg_eco4,excepted_endpoints,22368
tpg_eco4,exceptions,16
tpg_eco4,hold_slack_ns,0.050042
tpg_eco4,max_delays_ns,7.5
tpg_eco4,period_ns,7.5
tpg_eco4,power_mw,132.031
tpg_eco4,setup_slack_ns,0.03321
tpg_eco4,synth_cells,57656
tpg_eco4,timed_endpoints,66150
tpg_eco4,wire_length_um,4.2142e+06
tpg_eco5,bench_cycles_per_frame,4
tpg_eco5,bench_frame_latency_cycles,274
tpg_eco5,bench_frame_latency_spread_cycles,0
tpg_eco5,cell_area_um2,1.19439e+06
tpg_eco5,core_area_um2,3.35564e+06
tpg_eco5,die_area_um2,3.47044e+06
tpg_eco5,excepted_endpoints,18000
tpg_eco5,exceptions,16
tpg_eco5,hold_slack_ns,0.051397
tpg_eco5,max_delays_ns,7.5
tpg_eco5,period_ns,7.5
tpg_eco5,power_mw,132.485
tpg_eco5,setup_slack_ns,0.030056
tpg_eco5,synth_cells,55228
tpg_eco5,timed_endpoints,61934
tpg_eco5,wire_length_um,4.23807e+06
