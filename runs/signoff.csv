name,figure,value
fpr,bench_cycles,2936
fpr,bench_evaluations_per_cycle,128
fpr,bench_lone_round_cycles,10
fpr,bench_workload_from_ns,430.2
fpr,bench_workload_to_ns,2300.4
fpr,cell_area_um2,4886.06
fpr,core_area_um2,80528.7
fpr,die_area_um2,80528.7
fpr,excepted_endpoints,5332
fpr,exceptions,10
fpr,hold_slack_ns,0.013983
fpr,max_delays_ns,25.8888
fpr,period_ns,0.8888
fpr,power_mw,203.501
fpr,setup_slack_ns,0
fpr,synth_cells,16555
fpr,timed_endpoints,59013
fpr,wire_length_um,686653
fpr_tile,bench_cycles,2051
fpr_tile,bench_workload_from_ns,38.6
fpr_tile,bench_workload_to_ns,1814.6
fpr_tile,cell_area_um2,2727.09
fpr_tile,core_area_um2,4805.07
fpr_tile,die_area_um2,5131.25
fpr_tile,excepted_endpoints,0
fpr_tile,exceptions,3
fpr_tile,hold_slack_ns,0.008843
fpr_tile,period_ns,0.8888
fpr_tile,power_mw,9.89333
fpr_tile,setup_slack_ns,0.023656
fpr_tile,synth_cells,15500
fpr_tile,timed_endpoints,14007
fpr_tile,wire_length_um,143036
