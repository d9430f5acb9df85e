# ==============================================================================
# hold_repair.tcl  Router hold repair of the layout steps
# ==============================================================================

# Sourced by flow/route_repair.tcl. Hold repair keeps setup_margin of setup
# slack on the paths through the cells that it changes. With missed_only set,
# it pads only the endpoints that miss hold_margin and keeps no slack in hand
# at those that meet it (the router's -hold_missed_only, as in the timing ECO).
proc flow_repair_hold {setup_margin hold_margin missed_only} {
    set options [list -hold -setup_margin $setup_margin -hold_margin $hold_margin]
    if {$missed_only} {
        lappend options -hold_missed_only
    }
    repair_timing {*}$options -verbose
}
