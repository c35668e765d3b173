# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_global_route.tcl
export SKIP_REPORT_METRICS = 1

# Timing is repaired after the clock tree and by ECO on the routed database. Repair against
# global-route parasitics is slow at this size, so global routing only routes.
export SKIP_INCREMENTAL_REPAIR = 1

# finishing
# No decap in the fill: placed after routing, decaps can break Metal1 spacing in this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
