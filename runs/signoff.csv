name,figure,value
crg,bench_cycles,37146
crg,bench_line_cycles,672
crg,cell_area_um2,1.59584e+06
crg,core_area_um2,5.26728e+06
crg,die_area_um2,5.37015e+06
crg,excepted_endpoints,15706
crg,exceptions,22
crg,hold_slack_ns,0.052316
crg,max_delays_ns,48.695
crg,multicycles,1
crg,period_ns,8.695
crg,power_mw,68.6991
crg,setup_slack_ns,0.051997
crg,synth_cells,69511
crg,timed_endpoints,56565
crg,wire_length_um,6.75195e+06
crg_eco,bench_cycles,37146
crg_eco,bench_line_cycles,672
crg_eco,cell_area_um2,1.6003e+06
crg_eco,core_area_um2,5.26728e+06
crg_eco,die_area_um2,5.37015e+06
crg_eco,excepted_endpoints,15706
crg_eco,exceptions,22
crg_eco,hold_slack_ns,0.050892
crg_eco,max_delays_ns,48.695
crg_eco,multicycles,1
crg_eco,period_ns,8.695
crg_eco,power_mw,70.3367
crg_eco,setup_slack_ns,0.05037
crg_eco,synth_cells,69511
crg_eco,timed_endpoints,56565
crg_eco,wire_length_um,6.75665e+06
