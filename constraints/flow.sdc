# The flow times the functional mode with scan_enable left free, so that the scan enable is
# buffered like any other net and the shift paths get hold repair. Sign-off holds it by case
# analysis in each mode. test_mode stays at 0, since with it free the reset bypass puts the reset
# pins on every flop's path and repair chases those paths instead. The flow copies this file, so
# func.sdc is found by the path in FUNC_SDC.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_enable]

# long nets
# Repair sees only the cells' own slew limit of 2.5 ns, so long nets were left on small drivers
# (1.5 ns in one xnor2_1 on the pair sum at placement, run 11). The flow holds them to 0.6 ns.
set_max_transition 0.6 [current_design]
