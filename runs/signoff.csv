name,figure,value
rudbeckia_eq,bench_clocks_per_symbol,6
rudbeckia_eq,bench_dip_symbols,28
rudbeckia_eq,bench_lock_symbols,2130
rudbeckia_eq,bench_settled_mse,7
rudbeckia_eq,cell_area_um2,1.26645e+06
rudbeckia_eq,core_area_um2,3.71618e+06
rudbeckia_eq,die_area_um2,3.77517e+06
rudbeckia_eq,excepted_endpoints,0
rudbeckia_eq,exceptions,4
rudbeckia_eq,hold_slack_ns,0.042062
rudbeckia_eq,period_ns,7
rudbeckia_eq,power_mw,156.337
rudbeckia_eq,setup_slack_ns,0.119742
rudbeckia_eq,synth_cells,132624
rudbeckia_eq,timed_endpoints,25541
rudbeckia_eq,wire_length_um,3.72382e+06
rudbeckia_eq-reduced,bench_clocks_per_symbol,6
rudbeckia_eq-reduced,bench_dip_symbols,28
rudbeckia_eq-reduced,bench_lock_symbols,2130
rudbeckia_eq-reduced,bench_settled_mse,7
rudbeckia_eq-reduced,cell_area_um2,1.27047e+06
rudbeckia_eq-reduced,core_area_um2,3.381e+06
rudbeckia_eq-reduced,die_area_um2,3.43732e+06
rudbeckia_eq-reduced,excepted_endpoints,0
rudbeckia_eq-reduced,exceptions,4
rudbeckia_eq-reduced,hold_slack_ns,0.057571
rudbeckia_eq-reduced,period_ns,7
rudbeckia_eq-reduced,power_mw,153.819
rudbeckia_eq-reduced,setup_slack_ns,0.144623
rudbeckia_eq-reduced,synth_cells,132624
rudbeckia_eq-reduced,timed_endpoints,25541
rudbeckia_eq-reduced,wire_length_um,3.51927e+06
