# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Stop before detailed routing when global route misses setup by more than 60 ps. In run 9 legalisation after
# the last repair at global route cost up to 57 ps on four predictor paths, a loss that detailed routing and
# repair on the routed database recover, while a larger miss points to the placement.
export GRT_SETUP_LIMIT = -60
