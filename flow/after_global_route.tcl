# scan rebuffer chains after repair at global route
# Repair at global route leaves chains of buffers that carry only a scan shift (see
# flow/rebuffer_chains.tcl); they go, and the nets they leave are routed again.
source [file join [file dirname [info script]] rebuffer_chains.tcl]

global_route -start_incremental
set removed [remove_scan_rebuffer_chains]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_chains.rpt
if {$removed > 0} {
  # the guides of the routes as they now stand, written again over the step's own
  write_guides $::env(RESULTS_DIR)/route.guide
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
