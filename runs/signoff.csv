name,figure,value
bfw,bench_busy_from_ns,139
bfw,bench_busy_to_ns,71119
bfw,bench_job_cycles,18868
bfw,cell_area_um2,10609.2
bfw,core_area_um2,33475.7
bfw,die_area_um2,35097
bfw,excepted_endpoints,632
bfw,exceptions,7
bfw,hold_slack_ns,0.01398
bfw,max_delays_ns,10.941
bfw,period_ns,0.941
bfw,power_mw,107.089
bfw,setup_slack_ns,0.004725
bfw,synth_cells,75671
bfw,timed_endpoints,34608
bfw,wire_length_um,586093
bfw_eco1,bench_busy_from_ns,139
bfw_eco1,bench_busy_to_ns,71119
bfw_eco1,bench_job_cycles,18868
bfw_eco1,cell_area_um2,10702.9
bfw_eco1,core_area_um2,33475.7
bfw_eco1,die_area_um2,35097
bfw_eco1,excepted_endpoints,696
bfw_eco1,exceptions,7
bfw_eco1,hold_slack_ns,0.013996
bfw_eco1,max_delays_ns,10.941
bfw_eco1,period_ns,0.941
bfw_eco1,power_mw,107.959
bfw_eco1,setup_slack_ns,0.005062
bfw_eco1,synth_cells,75238
bfw_eco1,timed_endpoints,34608
bfw_eco1,wire_length_um,587206
bfw_pair,cell_area_um2,57.1536
bfw_pair,core_area_um2,84341.9
bfw_pair,die_area_um2,85750
bfw_pair,excepted_endpoints,8
bfw_pair,exceptions,5
bfw_pair,hold_slack_ns,0.012959
bfw_pair,max_delays_ns,11.495
bfw_pair,period_ns,0.941
bfw_pair,power_mw,214.35
bfw_pair,setup_slack_ns,0.050382
bfw_pair,synth_cells,0
bfw_pair,timed_endpoints,1168
bfw_pair,wire_length_um,7676.74
bfw_pair_eco1,cell_area_um2,57.9701
bfw_pair_eco1,core_area_um2,84341.9
bfw_pair_eco1,die_area_um2,85750
bfw_pair_eco1,excepted_endpoints,8
bfw_pair_eco1,exceptions,5
bfw_pair_eco1,hold_slack_ns,0.020536
bfw_pair_eco1,max_delays_ns,11.4951
bfw_pair_eco1,period_ns,0.941
bfw_pair_eco1,power_mw,216.078
bfw_pair_eco1,setup_slack_ns,0.051635
bfw_pair_eco1,synth_cells,0
bfw_pair_eco1,timed_endpoints,1168
bfw_pair_eco1,wire_length_um,7675.43
