# ==============================================================================
# place_repair.tcl  Setup repair on the global placement
# ==============================================================================

# The paths through the register file's read select reach most of the adder
# and the MAC, and their wires are known only once placed, so setup is
# repaired here, ahead of legalization, with an ideal clock.
estimate_parasitics -placement
repair_timing_helper -setup
