# The flow times the functional mode with scan_enable left free, so that the scan enable is
# buffered like any other net and the shift paths get hold repair. Sign-off holds it by case
# analysis in each mode. test_mode stays at 0, since with it free the reset bypass puts the reset
# pins on every flop's path and repair chases those paths instead. Its buffer tree is built with
# the case analysis lifted for that net alone (flow/test_mode_tree.tcl). The flow copies this
# file, so func.sdc is found by the path in FUNC_SDC.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_enable]

# long nets
# Repair sees only the cells' own slew limit of 2.5 ns, so long nets were left on small drivers
# (1.5 ns in one xnor2_1 on the pair sum at placement, run 11). At 0.6 ns an a22oi_1 still drove
# 120 um of wire with a routed slew of 0.53 ns on a failing path (run 20). Routed slews on nets
# over 80 um came out up to 1.39 times placement's estimate (99th percentile, run 26), so the
# flow holds every net to 0.4 ns, which SLEW_MARGIN brings to 0.32 ns at placement.
set_max_transition 0.4 [current_design]
