name,figure,value
rudbeckia_eq,bench_clocks_per_symbol,6
rudbeckia_eq,cell_area_um2,1.24734e+06
rudbeckia_eq,core_area_um2,3.71618e+06
rudbeckia_eq,die_area_um2,3.77517e+06
rudbeckia_eq,excepted_endpoints,0
rudbeckia_eq,exceptions,4
rudbeckia_eq,hold_slack_ns,0.041416
rudbeckia_eq,period_ns,7
rudbeckia_eq,power_mw,157.591
rudbeckia_eq,setup_slack_ns,0.079275
rudbeckia_eq,synth_cells,128329
rudbeckia_eq,timed_endpoints,24797
rudbeckia_eq,wire_length_um,3.60619e+06
rudbeckia_eq-reduced,bench_clocks_per_symbol,6
rudbeckia_eq-reduced,cell_area_um2,1.2548e+06
rudbeckia_eq-reduced,core_area_um2,3.3227e+06
rudbeckia_eq-reduced,die_area_um2,3.37856e+06
rudbeckia_eq-reduced,excepted_endpoints,0
rudbeckia_eq-reduced,exceptions,4
rudbeckia_eq-reduced,hold_slack_ns,0.034847
rudbeckia_eq-reduced,period_ns,7
rudbeckia_eq-reduced,power_mw,158.011
rudbeckia_eq-reduced,setup_slack_ns,0.135103
rudbeckia_eq-reduced,synth_cells,128329
rudbeckia_eq-reduced,timed_endpoints,24797
rudbeckia_eq-reduced,wire_length_um,3.41866e+06
