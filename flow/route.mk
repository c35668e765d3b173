# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_global_route.tcl
export SKIP_REPORT_METRICS = 1

# Timing is repaired after the clock tree and by ECO on the routed database. Repair against
# global-route parasitics is slow at this size, so global routing only routes.
export SKIP_INCREMENTAL_REPAIR = 1

# decap in the free sites before detailed routing, so that the router sees their Metal1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl

# finishing
# Fill takes only the gaps that decap leaves, and no decap of its own: placed after routing,
# decaps broke Metal1 spacing in this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
