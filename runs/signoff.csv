name,figure,value
crg,bench_cycles,37124
crg,bench_line_cycles,672
crg,cell_area_um2,1.61565e+06
crg,core_area_um2,5.26728e+06
crg,die_area_um2,5.37015e+06
crg,excepted_endpoints,15596
crg,exceptions,22
crg,hold_slack_ns,-0.15269
crg,max_delays_ns,48.695
crg,multicycles,1
crg,period_ns,8.695
crg,power_mw,86.0921
crg,setup_slack_ns,-1.50445
crg,synth_cells,69906
crg,timed_endpoints,55953
crg,wire_length_um,6.70178e+06
