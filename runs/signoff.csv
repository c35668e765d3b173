name,figure,value
rudbeckia_eq,bench_clocks_per_symbol,6
rudbeckia_eq,bench_dip_symbols,30
rudbeckia_eq,bench_lock_symbols,1132
rudbeckia_eq,bench_settled_mse,7
rudbeckia_eq,cell_area_um2,1.35721e+06
rudbeckia_eq,core_area_um2,3.71618e+06
rudbeckia_eq,die_area_um2,3.77517e+06
rudbeckia_eq,excepted_endpoints,0
rudbeckia_eq,exceptions,4
rudbeckia_eq,hold_slack_ns,0.057976
rudbeckia_eq,period_ns,7
rudbeckia_eq,power_mw,163.578
rudbeckia_eq,setup_slack_ns,0.17922
rudbeckia_eq,synth_cells,134431
rudbeckia_eq,timed_endpoints,27167
rudbeckia_eq,wire_length_um,3.916e+06
rudbeckia_eq-reduced,bench_clocks_per_symbol,6
rudbeckia_eq-reduced,bench_dip_symbols,30
rudbeckia_eq-reduced,bench_lock_symbols,1132
rudbeckia_eq-reduced,bench_settled_mse,7
rudbeckia_eq-reduced,cell_area_um2,1.35082e+06
rudbeckia_eq-reduced,core_area_um2,3.43929e+06
rudbeckia_eq-reduced,die_area_um2,3.49607e+06
rudbeckia_eq-reduced,excepted_endpoints,0
rudbeckia_eq-reduced,exceptions,4
rudbeckia_eq-reduced,hold_slack_ns,0.027011
rudbeckia_eq-reduced,period_ns,7
rudbeckia_eq-reduced,power_mw,159.739
rudbeckia_eq-reduced,setup_slack_ns,0.164778
rudbeckia_eq-reduced,synth_cells,134431
rudbeckia_eq-reduced,timed_endpoints,27195
rudbeckia_eq-reduced,wire_length_um,3.61775e+06
