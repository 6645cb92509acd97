name,figure,value
hsinchu_reg,bench_row_cycles,320
hsinchu_reg,bench_turnaround_cycles,222
hsinchu_reg,cell_area_um2,18884.6
hsinchu_reg,core_area_um2,57768.1
hsinchu_reg,die_area_um2,59906.2
hsinchu_reg,excepted_endpoints,9520
hsinchu_reg,exceptions,11
hsinchu_reg,hold_slack_ns,0.008325
hsinchu_reg,max_delays_ns,13.241
hsinchu_reg,period_ns,0.741
hsinchu_reg,power_mw,146.579
hsinchu_reg,setup_slack_ns,0.025403
hsinchu_reg,subframe_iterations,9.12743
hsinchu_reg,synth_cells,109133
hsinchu_reg,timed_endpoints,136499
hsinchu_reg,wire_length_um,1.1e+06
hsinchu_reg_eco1,bench_row_cycles,320
hsinchu_reg_eco1,bench_turnaround_cycles,222
hsinchu_reg_eco1,cell_area_um2,18887.6
hsinchu_reg_eco1,core_area_um2,57768.1
hsinchu_reg_eco1,die_area_um2,59906.2
hsinchu_reg_eco1,excepted_endpoints,13474
hsinchu_reg_eco1,exceptions,13
hsinchu_reg_eco1,hold_slack_ns,0.008325
hsinchu_reg_eco1,max_delays_ns,13.241
hsinchu_reg_eco1,period_ns,0.741
hsinchu_reg_eco1,power_mw,146.58
hsinchu_reg_eco1,setup_slack_ns,0.025403
hsinchu_reg_eco1,subframe_iterations,9.12743
hsinchu_reg_eco1,synth_cells,111083
hsinchu_reg_eco1,timed_endpoints,158494
hsinchu_reg_eco1,wire_length_um,1.1012e+06
hsinchu_reg_eco2,bench_row_cycles,320
hsinchu_reg_eco2,bench_turnaround_cycles,222
hsinchu_reg_eco2,cell_area_um2,18825.8
hsinchu_reg_eco2,core_area_um2,57768.1
hsinchu_reg_eco2,die_area_um2,59906.2
hsinchu_reg_eco2,excepted_endpoints,13474
hsinchu_reg_eco2,exceptions,13
hsinchu_reg_eco2,hold_slack_ns,0.002835
hsinchu_reg_eco2,max_delays_ns,13.241
hsinchu_reg_eco2,period_ns,0.741
hsinchu_reg_eco2,power_mw,144.64
hsinchu_reg_eco2,setup_slack_ns,0.013114
hsinchu_reg_eco2,subframe_iterations,9.12743
hsinchu_reg_eco2,synth_cells,111083
hsinchu_reg_eco2,timed_endpoints,158494
hsinchu_reg_eco2,wire_length_um,1.09994e+06
hsinchu_reg_eco3,bench_row_cycles,320
hsinchu_reg_eco3,bench_turnaround_cycles,222
hsinchu_reg_eco3,cell_area_um2,18831.7
hsinchu_reg_eco3,core_area_um2,57768.1
hsinchu_reg_eco3,die_area_um2,59906.2
hsinchu_reg_eco3,excepted_endpoints,5826
hsinchu_reg_eco3,exceptions,12
hsinchu_reg_eco3,hold_slack_ns,0.002128
hsinchu_reg_eco3,max_delays_ns,13.241
hsinchu_reg_eco3,period_ns,0.741
hsinchu_reg_eco3,power_mw,144.645
hsinchu_reg_eco3,setup_slack_ns,0.01275
hsinchu_reg_eco3,subframe_iterations,9.12743
hsinchu_reg_eco3,synth_cells,109442
hsinchu_reg_eco3,timed_endpoints,158508
hsinchu_reg_eco3,wire_length_um,1.10022e+06
