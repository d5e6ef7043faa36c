name,figure,value
arborg_qpe,bench_idle_end_ns,36338.5
arborg_qpe,bench_idle_start_ns,628.496
arborg_qpe,bench_iteration_cycles,34538
arborg_qpe,bench_lanes,1
arborg_qpe,cell_area_um2,697290
arborg_qpe,core_area_um2,2.41965e+06
arborg_qpe,die_area_um2,2.41965e+06
arborg_qpe,excepted_endpoints,4134
arborg_qpe,exceptions,8
arborg_qpe,hold_slack_ns,0.090215
arborg_qpe,iteration_cycle_margin,1462
arborg_qpe,max_delays_ns,47.142
arborg_qpe,period_ns,7.142
arborg_qpe,power_mw,44.2578
arborg_qpe,setup_slack_ns,0.35703
arborg_qpe,synth_cells,33682
arborg_qpe,timed_endpoints,28116
arborg_qpe,wire_length_um,3.75423e+06
