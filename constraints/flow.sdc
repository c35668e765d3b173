# The flow times the functional mode with test_mode and scan_enable left free, so that the scan
# enable is buffered like any other net and the shift paths get hold repair. Sign-off holds both
# inputs by case analysis in each mode. The flow copies this file, so func.sdc is found by the
# path in FUNC_SDC.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_enable]
