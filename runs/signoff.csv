name,figure,value
arborg_pair,cell_area_um2,13023.8
arborg_pair,core_area_um2,5.08088e+06
arborg_pair,die_area_um2,5.11182e+06
arborg_pair,excepted_endpoints,48
arborg_pair,exceptions,10
arborg_pair,hold_slack_ns,-1.60291
arborg_pair,max_delays_ns,47.142
arborg_pair,period_ns,7.142
arborg_pair,power_mw,88.9966
arborg_pair,setup_slack_ns,-0.199424
arborg_pair,synth_cells,2
arborg_pair,timed_endpoints,1212
arborg_pair,wire_length_um,24680.6
arborg_pair-eco,cell_area_um2,7355.58
arborg_pair-eco,core_area_um2,5.08088e+06
arborg_pair-eco,die_area_um2,5.11182e+06
arborg_pair-eco,excepted_endpoints,16
arborg_pair-eco,exceptions,10
arborg_pair-eco,hold_slack_ns,-1.72694
arborg_pair-eco,max_delays_ns,47.142
arborg_pair-eco,period_ns,7.142
arborg_pair-eco,power_mw,88.9035
arborg_pair-eco,setup_slack_ns,0.015124
arborg_pair-eco,synth_cells,2
arborg_pair-eco,timed_endpoints,1196
arborg_pair-eco,wire_length_um,23084.2
arborg_pair_160,cell_area_um2,13005.6
arborg_pair_160,core_area_um2,5.08088e+06
arborg_pair_160,die_area_um2,5.11182e+06
arborg_pair_160,excepted_endpoints,48
arborg_pair_160,exceptions,10
arborg_pair_160,hold_slack_ns,-1.85969
arborg_pair_160,max_delays_ns,46.25
arborg_pair_160,period_ns,6.25
arborg_pair_160,power_mw,100.671
arborg_pair_160,setup_slack_ns,-1.17883
arborg_pair_160,synth_cells,2
arborg_pair_160,timed_endpoints,1212
arborg_pair_160,wire_length_um,24650.7
arborg_pair_l2,cell_area_um2,13005.6
arborg_pair_l2,core_area_um2,6.11133e+06
arborg_pair_l2,die_area_um2,6.14526e+06
arborg_pair_l2,excepted_endpoints,48
arborg_pair_l2,exceptions,10
arborg_pair_l2,hold_slack_ns,-1.51264
arborg_pair_l2,max_delays_ns,47.142
arborg_pair_l2,period_ns,7.142
arborg_pair_l2,power_mw,117.468
arborg_pair_l2,setup_slack_ns,-0.049206
arborg_pair_l2,synth_cells,2
arborg_pair_l2,timed_endpoints,1212
arborg_pair_l2,wire_length_um,25374.9
arborg_qpe,bench_idle_end_ns,36338.5
arborg_qpe,bench_idle_start_ns,628.496
arborg_qpe,bench_iteration_cycles,34538
arborg_qpe,bench_lanes,1
arborg_qpe,cell_area_um2,725696
arborg_qpe,core_area_um2,2.41965e+06
arborg_qpe,die_area_um2,2.41965e+06
arborg_qpe,excepted_endpoints,4150
arborg_qpe,exceptions,8
arborg_qpe,hold_slack_ns,0.132063
arborg_qpe,iteration_cycle_margin,1462
arborg_qpe,max_delays_ns,47.142
arborg_qpe,period_ns,7.142
arborg_qpe,power_mw,44.0622
arborg_qpe,setup_slack_ns,0.321725
arborg_qpe,synth_cells,33801
arborg_qpe,timed_endpoints,28118
arborg_qpe,wire_length_um,3.61816e+06
arborg_qpe-eco,bench_idle_end_ns,36338.5
arborg_qpe-eco,bench_idle_start_ns,628.496
arborg_qpe-eco,bench_iteration_cycles,34538
arborg_qpe-eco,bench_lanes,1
arborg_qpe-eco,cell_area_um2,696929
arborg_qpe-eco,core_area_um2,2.41965e+06
arborg_qpe-eco,die_area_um2,2.41965e+06
arborg_qpe-eco,excepted_endpoints,4134
arborg_qpe-eco,exceptions,8
arborg_qpe-eco,hold_slack_ns,0.047775
arborg_qpe-eco,iteration_cycle_margin,1462
arborg_qpe-eco,max_delays_ns,47.142
arborg_qpe-eco,period_ns,7.142
arborg_qpe-eco,power_mw,44.0653
arborg_qpe-eco,setup_slack_ns,0.614408
arborg_qpe-eco,synth_cells,33689
arborg_qpe-eco,timed_endpoints,28116
arborg_qpe-eco,wire_length_um,3.61171e+06
arborg_qpe_160,bench_idle_end_ns,31800
arborg_qpe_160,bench_idle_start_ns,550
arborg_qpe_160,bench_iteration_cycles,34538
arborg_qpe_160,bench_lanes,1
arborg_qpe_160,cell_area_um2,711306
arborg_qpe_160,core_area_um2,2.41965e+06
arborg_qpe_160,die_area_um2,2.41965e+06
arborg_qpe_160,excepted_endpoints,4150
arborg_qpe_160,exceptions,8
arborg_qpe_160,hold_slack_ns,0.051399
arborg_qpe_160,iteration_cycle_margin,1462
arborg_qpe_160,iterations_per_ms,4.63258
arborg_qpe_160,max_delays_ns,46.25
arborg_qpe_160,period_ns,6.25
arborg_qpe_160,power_mw,49.8504
arborg_qpe_160,setup_slack_ns,0.035298
arborg_qpe_160,synth_cells,33800
arborg_qpe_160,timed_endpoints,28120
arborg_qpe_160,wire_length_um,3.54166e+06
arborg_qpe_l2,bench_idle_end_ns,36338.5
arborg_qpe_l2,bench_idle_start_ns,628.496
arborg_qpe_l2,bench_iteration_cycles,22525
arborg_qpe_l2,bench_lanes,2
arborg_qpe_l2,cell_area_um2,1.00646e+06
arborg_qpe_l2,core_area_um2,2.92306e+06
arborg_qpe_l2,die_area_um2,2.92306e+06
arborg_qpe_l2,excepted_endpoints,4388
arborg_qpe_l2,exceptions,8
arborg_qpe_l2,hold_slack_ns,0.151119
arborg_qpe_l2,iteration_cycle_margin,1475
arborg_qpe_l2,iterations_per_ms,6.21532
arborg_qpe_l2,lanes,2
arborg_qpe_l2,max_delays_ns,47.142
arborg_qpe_l2,period_ns,7.142
arborg_qpe_l2,power_mw,58.2603
arborg_qpe_l2,setup_slack_ns,0.077837
arborg_qpe_l2,synth_cells,50892
arborg_qpe_l2,timed_endpoints,36196
arborg_qpe_l2,wire_length_um,4.32967e+06
