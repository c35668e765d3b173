# clocks
create_clock -name clk -period 7.0 [get_ports clk]
create_clock -name clk_reg -period 14.0 -waveform {0.0 7.0} [get_ports clk_reg]
set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan and the reset bypass are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# The timing model has no driving cell, load or port budget, because the top level gives its own
# and a driving cell here would be counted into every arc of the model.
