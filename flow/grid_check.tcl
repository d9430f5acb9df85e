# ==============================================================================
# grid_check.tcl  Stop on a supply that is not connected
# ==============================================================================

set block [ord::get_db_block]

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
        }
    }
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
