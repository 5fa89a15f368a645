name,figure,value
ppmd,bench_codeword_cycles,5341
ppmd,cell_area_um2,623488
ppmd,core_area_um2,3.67757e+06
ppmd,die_area_um2,3.7272e+06
ppmd,excepted_endpoints,1926
ppmd,exceptions,12
ppmd,hold_slack_ns,0.057296
ppmd,max_delays_ns,63.333
ppmd,period_ns,13.333
ppmd,power_mw,111.413
ppmd,setup_slack_ns,1.23324
ppmd,synth_cells,49350
ppmd,timed_endpoints,40305
ppmd,wire_length_um,2.65235e+06
