name,figure,value
csi_aggregator,bench_cycles,9597
csi_aggregator,bench_report_kps,2686
csi_aggregator,bench_request_latency,12
csi_aggregator,bench_vector_cycles,16
csi_aggregator,cell_area_um2,565210
csi_aggregator,core_area_um2,8.59705e+06
csi_aggregator,die_area_um2,8.66267e+06
csi_aggregator,excepted_endpoints,19054
csi_aggregator,exceptions,19
csi_aggregator,hold_slack_ns,0.101464
csi_aggregator,max_delays_ns,13.333
csi_aggregator,period_ns,13.333
csi_aggregator,power_mw,131.158
csi_aggregator,setup_slack_ns,0.085272
csi_aggregator,synth_cells,28151
csi_aggregator,timed_endpoints,52530
csi_aggregator,wire_length_um,3.5602e+06
