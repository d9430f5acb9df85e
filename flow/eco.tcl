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

# The port budgets count from the register nearest the tree's mean arrival,
# which the constraints pick when they are read. Read before the extraction,
# they picked it on estimated wires and timed the ports some picoseconds
# apart from sign-off, so they are read again.
source $::env(DSU_SDC)
set_propagated_clock [all_clocks]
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

set repair [expr {$setup < $setup_margin || min($hold_slow, $hold_fast) < $hold_margin}]
if {$repair} {
    remove_fillers
    global_route -start_incremental

    # This session runs no stage script, so the platform's bars are set here.
    # The delay cells are freed for hold repair alone, as after the tree.
    set_dont_use $::env(DONT_USE_CELLS)

    # The clock tree and every placed cell stay as they are.
    source $::env(ECO_REPAIR_TCL)
    eco_repair_setup $setup_margin
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    eco_repair_hold $hold_margin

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
} else {
    note "nothing to repair: setup above $setup_margin ps and hold above $hold_margin ps at both corners"
}

# ------------------------------------------------------------------------------
# Threshold voltage
# ------------------------------------------------------------------------------

# SLVT stays only where the path needs it. Each SLVT cell whose worst setup
# slack at SS is above the limit takes its RVT twin, else its LVT twin, when
# the slack through it stays above the limit; the twins share the cell's
# footprint and pins, so no wire changes. Cells with the most slack go first.
set vt_limit $::env(ECO_VT_SLACK)
proc pin_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set slvt {}
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![on_clock $inst]} {
        lappend slvt [list $inst [pin_slack $inst]]
    }
}
set db [ord::get_db]
set vt_rvt 0
set vt_lvt 0
set vt_kept 0
foreach entry [lsort -real -decreasing -index 1 $slvt] {
    lassign $entry inst slack
    if {$slack < $vt_limit} {
        incr vt_kept
        continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    set swapped 0
    foreach flavor {R L} {
        set twin [$db findMaster [regsub {_SL$} $name "_$flavor"]]
        if {$twin eq "NULL"} {
            continue
        }
        $inst swapMaster $twin
        if {[pin_slack $inst] >= $vt_limit} {
            set swapped 1
            if {$flavor eq "R"} { incr vt_rvt } else { incr vt_lvt }
            break
        }
        $inst swapMaster $master
    }
    if {!$swapped} {
        incr vt_kept
    }
}
note "vt          [llength $slvt] SLVT cells: $vt_rvt to RVT, $vt_lvt to LVT, $vt_kept kept, at a slack limit of $vt_limit ps"

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# A net is routed again when its pins changed, or a cell on it was added,
# resized or moved. A change of flavor alone keeps the wires.
proc footprint {master} {
    return [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]
}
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
        set now [[$inst getMaster] getName]
        if {[footprint $master] ne [footprint $now]} {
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

if {$repair} {
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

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
