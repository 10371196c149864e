name,figure,value
mre,bench_first_copy_latency,12
mre,bench_packet_interval,24
mre,cell_area_um2,3393.15
mre,core_area_um2,100951
mre,die_area_um2,102948
mre,excepted_endpoints,354
mre,exceptions,20
mre,hold_slack_ns,0.0023
mre,max_delays_ns,0.943
mre,outline_aspect,1.30013
mre,period_ns,0.943
mre,power_mw,113.019
mre,setup_slack_ns,0.00834
mre,synth_cells,17166
mre,timed_endpoints,24388
mre,wire_length_um,317644
mre_1150,bench_first_copy_latency,12
mre_1150,bench_packet_interval,24
mre_1150,cell_area_um2,3359.44
mre_1150,core_area_um2,100951
mre_1150,die_area_um2,102948
mre_1150,excepted_endpoints,354
mre_1150,exceptions,20
mre_1150,hold_slack_ns,0.002616
mre_1150,max_delays_ns,0.869
mre_1150,outline_aspect,1.30013
mre_1150,period_ns,0.869
mre_1150,power_mw,121.551
mre_1150,setup_slack_ns,0.010386
mre_1150,synth_cells,17166
mre_1150,timed_endpoints,24388
mre_1150,wire_length_um,317141
mre_lane,bench_first_copy_latency,12
mre_lane,bench_packet_interval,24
mre_lane,cell_area_um2,3594.23
mre_lane,core_area_um2,17197.4
mre_lane,die_area_um2,18289.2
mre_lane,excepted_endpoints,0
mre_lane,exceptions,4
mre_lane,hold_slack_ns,0.000656
mre_lane,period_ns,0.943
mre_lane,power_mw,24.7533
mre_lane,setup_slack_ns,0.010733
mre_lane,synth_cells,21340
mre_lane,timed_endpoints,18952
mre_lane,wire_length_um,273960
mre_lane_1150,bench_first_copy_latency,12
mre_lane_1150,bench_packet_interval,24
mre_lane_1150,cell_area_um2,3638.37
mre_lane_1150,core_area_um2,17197.4
mre_lane_1150,die_area_um2,18289.2
mre_lane_1150,excepted_endpoints,0
mre_lane_1150,exceptions,4
mre_lane_1150,hold_slack_ns,0.002042
mre_lane_1150,period_ns,0.869
mre_lane_1150,power_mw,26.7357
mre_lane_1150,setup_slack_ns,0.010038
mre_lane_1150,synth_cells,21393
mre_lane_1150,timed_endpoints,18992
mre_lane_1150,wire_length_um,272414
