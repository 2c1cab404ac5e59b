# Clock tree settings

# Port budgets follow the built tree, so the flow reads the constraints again before it repairs timing.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
