# ==============================================================================
# floorplan_pre.tcl  Cells to avoid, ahead of the floorplan's repair
# ==============================================================================

# The flow's floorplan step repairs setup on the synthesized netlist without
# reading the list of cells to avoid. It then sized cells down to the
# platform's xp cells and swapped most flip-flops to RVT.
set_dont_use $::env(DONT_USE_CELLS)
