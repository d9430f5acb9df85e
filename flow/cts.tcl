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
source $::env(DSU_FLOW_DIR)/sram_clock.tcl

repair_timing_helper -setup

# The platform bars the kit's delay cells with every xp cell. At FF they give
# up to twice the delay of BUFx2 or BUFx4 for the area, so they are freed for
# hold repair alone. Setup repair would size port and repeater buffers down to
# them.
unset_dont_use $::env(HOLD_DELAY_CELLS)

# A delay cell costs every path through it its full delay at SS, about
# 85 ps for HB1xp67 at a memory input against 30 ps at FF. Hold repair keeps
# DSU_HOLD_SETUP_MARGIN of setup slack on the paths through the cells that it
# adds, so that it pads a pin that a long path shares on the short path's own
# branch instead.
repair_timing -hold -setup_margin $::env(DSU_HOLD_SETUP_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)

detailed_placement
check_placement -verbose
