# placement
export PLACE_DENSITY = 0.55
# The routability mode diverged here and stopped at 19% overflow, which legalization then moved
# cells up to 200 um to clear. Without it the placer converges to 10%.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.03
