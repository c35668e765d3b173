# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_global_route.tcl
export SKIP_REPORT_METRICS = 1

# Timing is repaired again on global-route parasitics, which read the worst slack of sign-off's
# extraction within 0.03 ns, where the placement parasitics of the clock tree step read 0.35 ns
# high (run 29). It took about 5 minutes there on four threads.
export SKIP_INCREMENTAL_REPAIR = 0
# chains of buffers that this repair strings on scan shift paths are removed after it
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/after_global_route.tcl

# decap in the free sites before detailed routing, so that the router sees their Metal1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl

# finishing
# Fill takes only the gaps that decap leaves, and no decap of its own: placed after routing,
# decaps broke Metal1 spacing in this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
