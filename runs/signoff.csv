name,figure,value
mrx_lane,bench_llr_gbps,34.006
mrx_lane,bench_loop_latency_cycles,24
mrx_lane,cell_area_um2,2675.12
mrx_lane,core_area_um2,4497.17
mrx_lane,die_area_um2,4773.82
mrx_lane,excepted_endpoints,228
mrx_lane,exceptions,14
mrx_lane,hold_slack_ns,0.002544
mrx_lane,max_delays_ns,12.823
mrx_lane,period_ns,0.941
mrx_lane,power_mw,8.05031
mrx_lane,setup_slack_ns,0.016722
mrx_lane,synth_cells,17956
mrx_lane,timed_endpoints,8858
mrx_lane,wire_length_um,69954.9
mrx_top,bench_llr_gbps,34.006
mrx_top,bench_loop_latency_cycles,24
mrx_top,cell_area_um2,12437.9
mrx_top,core_area_um2,72260.8
mrx_top,die_area_um2,74619.7
mrx_top,excepted_endpoints,1544
mrx_top,exceptions,20
mrx_top,hold_slack_ns,0.004292
mrx_top,max_delays_ns,12.823
mrx_top,period_ns,0.941
mrx_top,power_mw,178.898
mrx_top,setup_slack_ns,0.007659
mrx_top,synth_cells,79793
mrx_top,timed_endpoints,53146
mrx_top,wire_length_um,787252
