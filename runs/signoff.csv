name,figure,value
mrx_lane,bench_llr_gbps,34.006
mrx_lane,bench_loop_latency_cycles,24
mrx_lane,cell_area_um2,2672.11
mrx_lane,core_area_um2,4497.17
mrx_lane,die_area_um2,4773.82
mrx_lane,excepted_endpoints,228
mrx_lane,exceptions,14
mrx_lane,hold_slack_ns,0.005739
mrx_lane,max_delays_ns,12.823
mrx_lane,period_ns,0.941
mrx_lane,power_mw,8.07978
mrx_lane,setup_slack_ns,0.008464
mrx_lane,synth_cells,18003
mrx_lane,timed_endpoints,8858
mrx_lane,wire_length_um,70438.3
mrx_top,bench_llr_gbps,34.006
mrx_top,bench_loop_latency_cycles,24
mrx_top,cell_area_um2,12786
mrx_top,core_area_um2,72363.5
mrx_top,die_area_um2,74724.2
mrx_top,excepted_endpoints,1560
mrx_top,exceptions,20
mrx_top,hold_slack_ns,0.005314
mrx_top,max_delays_ns,12.823
mrx_top,period_ns,0.941
mrx_top,power_mw,182.353
mrx_top,setup_slack_ns,0.006809
mrx_top,synth_cells,80359
mrx_top,timed_endpoints,53322
mrx_top,wire_length_um,829111
