source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -sequence "unbuffer,sizeup,swap" -repair_tns $::env(TNS_END_PERCENT)
  repair_timing -hold
}

source [file join [file dirname [info script]] sram_enables.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
