# ==============================================================================
# cts.tcl  Port budgets from the built tree, then timing repair
# ==============================================================================

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(DSU_SDC)
set_propagated_clock [all_clocks]

source $::env(DSU_FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
