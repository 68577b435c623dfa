name,figure,value
kellswater_gre,bench_build_cycles,9236
kellswater_gre,bench_group_cycles,180
kellswater_gre,bench_lanes,4
kellswater_gre,bench_latency_cycles,281
kellswater_gre,cell_area_um2,17764.2
kellswater_gre,core_area_um2,50960
kellswater_gre,die_area_um2,52970.9
kellswater_gre,excepted_endpoints,2176
kellswater_gre,exceptions,16
kellswater_gre,group_lane_cycles,720
kellswater_gre,hold_slack_ns,0.003115
kellswater_gre,max_delays_ns,9.017
kellswater_gre,period_ns,1.017
kellswater_gre,power_mw,89.9837
kellswater_gre,setup_slack_ns,0.001299
kellswater_gre,synth_cells,125784
kellswater_gre,timed_endpoints,55216
kellswater_gre,wire_length_um,862382
