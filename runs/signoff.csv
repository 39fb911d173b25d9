name,figure,value
dfdiv,bench_div128_cycles,70
dfdiv,bench_workload_end_ns,46614
dfdiv,bench_workload_start_ns,36639
dfdiv,cell_area_um2,9179.54
dfdiv,core_area_um2,14754.8
dfdiv,die_area_um2,15295.4
dfdiv,excepted_endpoints,1232
dfdiv,exceptions,21
dfdiv,hold_slack_ns,0.012834
dfdiv,max_delays_ns,11.825
dfdiv,period_ns,0.851
dfdiv,power_mw,29.2845
dfdiv,setup_slack_ns,0.018745
dfdiv,standard_cell_power_mw,9.69412
dfdiv,synth_cells,62644
dfdiv,timed_endpoints,29578
dfdiv,wire_length_um,401356
dfdiv-eco,bench_div128_cycles,70
dfdiv-eco,bench_workload_end_ns,23564
dfdiv-eco,bench_workload_start_ns,13590
dfdiv-eco,cell_area_um2,9445.89
dfdiv-eco,core_area_um2,15077.9
dfdiv-eco,die_area_um2,15624.4
dfdiv-eco,excepted_endpoints,1288
dfdiv-eco,exceptions,20
dfdiv-eco,hold_slack_ns,0.010196
dfdiv-eco,max_delays_ns,10.851
dfdiv-eco,period_ns,0.851
dfdiv-eco,power_mw,32.3822
dfdiv-eco,setup_slack_ns,0.019388
dfdiv-eco,synth_cells,65114
dfdiv-eco,timed_endpoints,29316
dfdiv-eco,wire_length_um,421214
dfdiv-eco2,bench_div128_cycles,70
dfdiv-eco2,bench_workload_end_ns,46614
dfdiv-eco2,bench_workload_start_ns,36639
dfdiv-eco2,cell_area_um2,9451.41
dfdiv-eco2,core_area_um2,15077.9
dfdiv-eco2,die_area_um2,15624.4
dfdiv-eco2,excepted_endpoints,1288
dfdiv-eco2,exceptions,20
dfdiv-eco2,hold_slack_ns,0.008837
dfdiv-eco2,max_delays_ns,10.851
dfdiv-eco2,period_ns,0.851
dfdiv-eco2,power_mw,32.3894
dfdiv-eco2,setup_slack_ns,0.019038
dfdiv-eco2,synth_cells,65034
dfdiv-eco2,timed_endpoints,29316
dfdiv-eco2,wire_length_um,422946
