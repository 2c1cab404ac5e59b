# Scan chain stitch by placement

source $::env(FLOW_DIR)/scan_chains.tcl
stitch_scan_chains 1
