name,figure,value
ppmd,bench_codeword_cycles,5341
ppmd,cell_area_um2,650267
ppmd,core_area_um2,3.67757e+06
ppmd,die_area_um2,3.7272e+06
ppmd,excepted_endpoints,1940
ppmd,exceptions,12
ppmd,hold_slack_ns,0.054098
ppmd,max_delays_ns,63.333
ppmd,period_ns,13.333
ppmd,power_mw,113.464
ppmd,setup_slack_ns,1.44892
ppmd,synth_cells,49350
ppmd,timed_endpoints,40314
ppmd,wire_length_um,2.67708e+06
