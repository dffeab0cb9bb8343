name,figure,value
fpr_tile,bench_cycles,3371
fpr_tile,cell_area_um2,2710.83
fpr_tile,core_area_um2,4757.6
fpr_tile,die_area_um2,5087.58
fpr_tile,excepted_endpoints,0
fpr_tile,exceptions,3
fpr_tile,hold_slack_ns,0.009175
fpr_tile,period_ns,0.8888
fpr_tile,power_mw,9.89343
fpr_tile,setup_slack_ns,0.019267
fpr_tile,synth_cells,15500
fpr_tile,timed_endpoints,14010
fpr_tile,wire_length_um,147013
