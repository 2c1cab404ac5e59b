# Final report settings

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
