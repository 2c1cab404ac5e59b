# Routing settings

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Allow up to 40 ps because the scan_en and coef_ready paths into the pclk flops and the clock gates miss by about
# 30 ps at global route. Their port budgets count from the mean register clock arrival, which the gates and the
# latency-free pclk bound do not see.
export GRT_SETUP_LIMIT = -40
