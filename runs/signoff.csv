name,figure,value
dfdiv,bench_div128_cycles,70
dfdiv,bench_workload_end_ns,23551
dfdiv,bench_workload_start_ns,13576
dfdiv,cell_area_um2,9428.7
dfdiv,core_area_um2,15077.9
dfdiv,die_area_um2,15624.4
dfdiv,excepted_endpoints,1128
dfdiv,exceptions,20
dfdiv,hold_slack_ns,0.011003
dfdiv,max_delays_ns,10.851
dfdiv,period_ns,0.851
dfdiv,power_mw,32.6383
dfdiv,setup_slack_ns,0.026068
dfdiv,synth_cells,65079
dfdiv,timed_endpoints,29290
dfdiv,wire_length_um,408526
