# ==============================================================================
# eco_repair.tcl  Router repair commands of the timing ECO
# ==============================================================================

# Sourced by flow/eco.tcl with setup_margin and hold_margin set. The options
# that keep every placed cell where it is, and hold repair to the endpoints
# that miss the margin, are the router's own.
proc eco_repair_setup {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -verbose
}

# Setup repair by changes of threshold voltage alone, which move no wire
proc eco_repair_setup_flavors {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp -verbose
}

# Hold repair keeps the setup margin on the paths through the cells that it
# changes, as the repair after the tree keeps its own.
proc eco_repair_hold {hold_margin {setup_margin 0}} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only -skip_cell_moves -verbose
}

# Only changes of threshold voltage: no cell is sized down or moved, so no
# wire changes.
proc eco_recover_power {setup_margin} {
    repair_timing -recover_power 100 -setup_margin $setup_margin -skip_size_down -skip_cell_moves -verbose
}
