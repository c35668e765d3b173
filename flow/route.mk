# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_global_route.tcl
export SKIP_REPORT_METRICS = 1

# finishing
# No decap in the fill: placed after routing, decaps can break Metal1 spacing in this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
