name,figure,value
fpr,bench_cycles,2936
fpr,bench_evaluations_per_cycle,128
fpr,bench_lone_round_cycles,10
fpr,bench_workload_from_ns,430.2
fpr,bench_workload_to_ns,2300.4
fpr,cell_area_um2,5020.59
fpr,core_area_um2,80122.4
fpr,die_area_um2,80122.4
fpr,excepted_endpoints,5328
fpr,exceptions,10
fpr,hold_slack_ns,0.013127
fpr,max_delays_ns,25.8888
fpr,period_ns,0.8888
fpr,power_mw,204.55
fpr,setup_slack_ns,0
fpr,synth_cells,16592
fpr,timed_endpoints,58997
fpr,wire_length_um,699518
fpr_tile,bench_cycles,2051
fpr_tile,bench_workload_from_ns,38.6
fpr_tile,bench_workload_to_ns,1814.6
fpr_tile,cell_area_um2,2711.28
fpr_tile,core_area_um2,4757.6
fpr_tile,die_area_um2,5087.58
fpr_tile,excepted_endpoints,0
fpr_tile,exceptions,3
fpr_tile,hold_slack_ns,0.007578
fpr_tile,period_ns,0.8888
fpr_tile,power_mw,10.0127
fpr_tile,setup_slack_ns,0.022606
fpr_tile,synth_cells,15500
fpr_tile,timed_endpoints,14037
fpr_tile,wire_length_um,140640
