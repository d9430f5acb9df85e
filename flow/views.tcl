# ==============================================================================
# views.tcl  Hand-off views of the final layout, one session each
# ==============================================================================

# A session holds one corner's Liberty alone: with both loaded, the fast
# model would get the slow corner's clock to output. Each session writes
# either a mode's SDC or its timing model.
set corner $::env(VIEW_CORNER)
set kind   $::env(VIEW_KIND)
set mode   $::env(VIEW_MODE)
set views  $::env(VIEW_DIR)

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners' files hold the
# same wires.
set spef $views/dsu_$corner.spef
if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints of a mode
# ------------------------------------------------------------------------------

# The port budgets are written against the reference register that the
# mean clock arrival of this layout picks.
if {$kind eq "sdc"} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views/dsu_$mode.sdc
    exit
}

# ------------------------------------------------------------------------------
# Timing model of a mode
# ------------------------------------------------------------------------------

# The shift model is a library of its own with the same cell, so that a
# chip session can load one model a mode.
set library dsu_$corner
if {$mode ne "func"} {
    set library dsu_${mode}_$corner
}
read_sdc constraints/views_$mode.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $library -cell_name dsu $views/$library.lib

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef $views/dsu.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/dsu.v
}
