# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Stop before detailed routing when global route misses setup by more than 40 ps, a bound that detailed routing
# and the ECO stage can still recover (global route reads setup pessimistically against extraction).
export GRT_SETUP_LIMIT = -40
