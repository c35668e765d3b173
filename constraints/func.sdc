# clocks
create_clock -name clk -period 7.0 [get_ports clk]

# clk_reg is clk divided by two outside the block, with rising edges aligned to those of clk.
# The pair is timed as one synchronous system, so no group or false path separates them.
create_clock -name clk_reg -period 14.0 -waveform {0.0 7.0} [get_ports clk_reg]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan and the reset bypass are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival clk_reg]

# samples, west edge
set samples [get_ports {sample_valid sample_i[*] sample_q[*]}]
set_input_delay {*}$core_edge -max 2.8 $samples
set_input_delay {*}$core_edge -min 0.0 $samples

# symbols, east edge
set symbols [get_ports symbol_*]
set_output_delay {*}$core_edge -max 3.15 $symbols
set_output_delay {*}$core_edge -min 0.0 $symbols

# status to the decoder, north edge
set status [get_ports status_*]
set_output_delay {*}$core_edge -max 3.5 $status
set_output_delay {*}$core_edge -min 0.0 $status

# axi4-lite, south edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register_edge -max 7.0 $axi_inputs
set_input_delay {*}$register_edge -min 0.0 $axi_inputs
set_output_delay {*}$register_edge -max 7.0 $axi_outputs
set_output_delay {*}$register_edge -min 0.0 $axi_outputs

# resets
# Both resets come from the modem's reset controller on their own clocks and are synchronized
# again inside, so they are timed as ordinary inputs with half a period from outside.
set_input_delay {*}$core_edge -max 3.5 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_edge -max 7.0 [get_ports reg_rst_n]
set_input_delay {*}$register_edge -min 0.0 [get_ports reg_rst_n]

# test ports
# They carry no data in this mode. Chains 0 to 6 shift on clk and chain 7 on clk_reg, so each
# scan port is held to half a period of its own clock, as the resets are.
set core_test_inputs [get_ports {test_mode scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3.5 $core_test_inputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -max 3.5 $core_test_outputs
set_output_delay {*}$core_edge -min 0.0 $core_test_outputs
set_input_delay {*}$register_edge -max 7.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_edge -max 7.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[7]}]
