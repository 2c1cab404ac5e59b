# Floorplan settings

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/macros_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export CORE_TARGET_UTILIZATION = 45
export CORE_ASPECT = 1.6
# The rows stop at the same 2 um halo as the placement blockages, so that no end cap lands inside a blockage.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Remove the synthesis buffers instead of repairing setup with wire load models, since placement repairs with
# real wire lengths anyway.
export REMOVE_ABC_BUFFERS = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7
