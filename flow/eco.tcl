# ==============================================================================
# eco.tcl  Setup and hold repair on the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set source_odb $::env(ECO_SOURCE)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set report [open $::env(REPORTS_DIR)/7_eco.txt w]

proc note {text} {
    global report
    puts "ECO: $text"
    puts $report $text
    flush $report
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_odb

# Both modes' paths at the functional period, with the tree's mean arrival
set ::clock_tree_built 1
source $::env(DSU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The make rule names sign-off's extraction where sign-off read this same
# routed DEF, else the flow's own. Sign-off gives the vias other resistances
# than the platform does, which moves setup by about 10 ps.
set spef_source $::env(ECO_SPEF_SOURCE)
foreach corner {slow fast} key {SLOW FAST} {
    set spef $::env(ECO_SPEF_$key)
    if {![file readable $spef]} {
        utl::error FLW 981 "Parasitics $spef of the $corner corner can't be read."
    }
    read_spef -corner $corner $spef
}
note "layout      $source_odb"
note "parasitics  $spef_source: $::env(ECO_SPEF_SLOW), $::env(ECO_SPEF_FAST)"

proc report_slacks {label} {
    set setup     [worst_slack -max -corner slow]
    set tns       [total_negative_slack -max -corner slow]
    set hold_slow [worst_slack -min -corner slow]
    set hold_fast [worst_slack -min -corner fast]
    note [format "%-11s setup SS %6.1f ps, TNS %7.1f ps, hold SS %6.1f ps, hold FF %6.1f ps" \
        $label $setup $tns $hold_slow $hold_fast]
    return [list $setup $hold_slow $hold_fast]
}

lassign [report_slacks before] setup hold_slow hold_fast
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nothing to repair
# ------------------------------------------------------------------------------

if {$setup >= $setup_margin && min($hold_slow, $hold_fast) >= $hold_margin} {
    note "nothing to repair: setup above $setup_margin ps and hold above $hold_margin ps at both corners"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    close $report
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Cells and connections before the repair, to find what it changed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

remove_fillers
global_route -start_incremental

# This session runs no stage script, so the platform's bars are set here.
# The delay cells are freed for hold repair alone, as after the tree.
set_dont_use $::env(DONT_USE_CELLS)

# The clock tree and every placed cell stay as they are.
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -verbose
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -verbose

# Only new and resized cells are legalized; every other cell stays put.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# A net is routed again when its pins changed, or a cell on it was added,
# resized or moved.
set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        lappend moved $name
    } else {
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            lappend moved $name
        } elseif {$location ne [$inst getLocation]} {
            lappend moved $name
        }
    }
}
set touched {}
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "repair      $added cells added, $resized resized, [llength $moved] placed anew, [dict size $touched] nets routed again"

# ------------------------------------------------------------------------------
# Route, fill and supplies
# ------------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------------------

# The flow's own extraction of the repaired layout, for both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slacks after
close $report
