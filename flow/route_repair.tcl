# ==============================================================================
# route_repair.tcl  Timing repair on a first global route
# ==============================================================================

# The global route step's own repair fixes hold with no setup slack kept, so
# it padded long paths into the result SRAMs with buffers once the repair
# after the tree had kept off them. The flow skips that repair
# (SKIP_INCREMENTAL_REPAIR), and this hook makes it on routes of its own,
# with hold repair under the same setup margin as after the tree. The step
# then routes the repaired netlist afresh.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing

# Slew, capacitance and fanout
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Setup, then hold with the delay cells still barred. The hold repair's
# command is the router's (HOLD_REPAIR_TCL); DSU_HOLD_MISSED_ONLY keeps it to
# the endpoints that miss the margin.
repair_timing_helper -setup
source $::env(HOLD_REPAIR_TCL)
flow_repair_hold $::env(DSU_HOLD_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN) $::env(DSU_HOLD_MISSED_ONLY)
global_route -start_incremental
detailed_placement
global_route -end_incremental
