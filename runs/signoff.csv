name,figure,value
rudbeckia_eq,bench_clocks_per_symbol,6
rudbeckia_eq,bench_dip_symbols,30
rudbeckia_eq,bench_lock_symbols,1644
rudbeckia_eq,bench_settled_mse,8
rudbeckia_eq,cell_area_um2,1.39794e+06
rudbeckia_eq,core_area_um2,3.71618e+06
rudbeckia_eq,die_area_um2,3.77517e+06
rudbeckia_eq,excepted_endpoints,0
rudbeckia_eq,exceptions,4
rudbeckia_eq,hold_slack_ns,0.038248
rudbeckia_eq,period_ns,7
rudbeckia_eq,power_mw,165.95
rudbeckia_eq,setup_slack_ns,0.193131
rudbeckia_eq,synth_cells,138424
rudbeckia_eq,timed_endpoints,27845
rudbeckia_eq,wire_length_um,4.07257e+06
rudbeckia_eq-reduced,bench_clocks_per_symbol,6
rudbeckia_eq-reduced,bench_dip_symbols,30
rudbeckia_eq-reduced,bench_lock_symbols,1644
rudbeckia_eq-reduced,bench_settled_mse,8
rudbeckia_eq-reduced,cell_area_um2,1.38458e+06
rudbeckia_eq-reduced,core_area_um2,3.51216e+06
rudbeckia_eq-reduced,die_area_um2,3.56952e+06
rudbeckia_eq-reduced,excepted_endpoints,0
rudbeckia_eq-reduced,exceptions,4
rudbeckia_eq-reduced,hold_slack_ns,0.02564
rudbeckia_eq-reduced,period_ns,7
rudbeckia_eq-reduced,power_mw,162.171
rudbeckia_eq-reduced,setup_slack_ns,0.29442
rudbeckia_eq-reduced,synth_cells,138424
rudbeckia_eq-reduced,timed_endpoints,27861
rudbeckia_eq-reduced,wire_length_um,3.74137e+06
