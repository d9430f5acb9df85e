# ==============================================================================
# place_checks.tcl  Stop on untimed paths, open supplies, bad memories
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

with_output_to_variable findings {
    check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -verbose
}
if {[string match *Warning* $findings]} {
    puts $findings
    utl::error FLW 961 "The constraints leave ports or endpoints untimed."
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 962 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
        }
    }
}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

source $::env(DSU_FLOW_DIR)/macro_check.tcl

# ------------------------------------------------------------------------------
# Exchange
# ------------------------------------------------------------------------------

# The DEF is for the tools that can't read this database, the netlist (taps
# left out) for the equivalence check.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
