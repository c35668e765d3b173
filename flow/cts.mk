# clock tree
# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold eight sinks at most.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/after_cts.tcl
export PROJECT_SDC = $(SDC_FILE)
