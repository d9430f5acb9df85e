# ==============================================================================
# floorplan.tcl  Floorplan hook: keep-out, scan flops, register file fence
# ==============================================================================

source $::env(DSU_FLOW_DIR)/keepout.tcl
source $::env(DSU_FLOW_DIR)/scan_swap.tcl
source $::env(DSU_FLOW_DIR)/rf_region.tcl
