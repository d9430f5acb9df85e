# ==============================================================================
# global_place.tcl  After global placement: scan chains, then spare cells
# ==============================================================================

source $::env(DSU_FLOW_DIR)/scan_stitch.tcl

# The spares come after the stitching, which takes every scan flop it finds,
# so that no spare flop joins a chain.
source $::env(DSU_FLOW_DIR)/spares.tcl
