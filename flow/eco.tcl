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

# Setup is judged and repaired with the scan enable held off, as sign-off's
# functional mode holds it, because the shift mode runs at 100 MHz. Judged at
# the functional period, the scan enable's tree and every scan flip-flop's
# enable pin kept their low thresholds for paths that no mode has, and the
# repair sized the tree up again after the threshold swaps (development run
# 34a7). Hold is judged and repaired with the scan enable free, which covers
# the shift paths too.
proc scan_enable_held {held} {
    if {$held} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        unset_case_analysis [get_ports scan_en]
    }
}
proc check_mode {check} {
    scan_enable_held [expr {[lindex $check 0] eq "max"}]
}

proc report_slacks {label} {
    scan_enable_held 1
    set setup     [worst_slack -max -corner slow]
    set tns       [total_negative_slack -max -corner slow]
    scan_enable_held 0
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
set routed [expr {$repair && !$::env(ECO_FLAVORS_ONLY)}]
if {$repair && !$routed} {

    # Changes of threshold alone move no wire, so no routing session is
    # opened. Hold is left to the first round. This session runs no stage
    # script, so the platform's bars are set here, as in the routed repair.
    # Without them the repair took flip-flops and INVxp33 cells.
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(ECO_REPAIR_TCL)
    scan_enable_held 1
    eco_repair_setup_flavors $setup_margin
    scan_enable_held 0
} elseif {$routed} {
    remove_fillers
    global_route -start_incremental

    # This session runs no stage script, so the platform's bars are set here.
    # The delay cells are freed for hold repair alone, as after the tree.
    set_dont_use $::env(DONT_USE_CELLS)

    # The clock tree and every placed cell stay as they are.
    source $::env(ECO_REPAIR_TCL)
    scan_enable_held 1
    eco_repair_setup $setup_margin
    scan_enable_held 0
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    eco_repair_hold $hold_margin $setup_margin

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
if {!$routed && [dict size $touched]} {
    utl::error FLW 983 "The repair changed [dict size $touched] nets without a routing session:\
        [lrange [dict keys $touched] 0 9], cells [lmap name [lrange $moved 0 9] {
            list $name [dict get $before $name] [[[$block findInst $name] getMaster] getName] [[$block findInst $name] getLocation]
        }]."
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

if {$routed} {
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Threshold voltage
# ------------------------------------------------------------------------------

# The R, L and SL twins of a cell share its footprint and pins, so a change
# of flavor moves no wire. The swaps come after the routing, since an
# incremental routing session takes every net of a swapped cell for a changed
# one and routes it again (16,328 nets in development run 34a8). Each cell outside the clock network takes the
# highest threshold at which the setup slack on every pin stays at the
# margin plus a guard band, and a flip-flop also keeps its hold margin.
set vt_limit [expr {$setup_margin + $::env(ECO_VT_GUARD)}]
set db [ord::get_db]

proc cell_slack {inst kind} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin $kind]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Clock network, traced from the clock port through buffers, delay cells,
# inverters and clock gates
set clock_cells {}
set todo [list [[$block findBTerm clk] getNet]]
while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $clock_cells $inst]} continue
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
            dict set clock_cells $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
}

lassign [report_slacks repaired] repaired_setup repaired_hold_slow repaired_hold_fast

# The port delays count from the clock arrival at one reference register,
# which the constraints pick when they are read. A swap on that register's
# clock leaf moves every port path while no cell of the path changes, which
# the take-backs below can't trace. Where ECO_VT_KEEP_REFERENCE is 1, the
# cells on that leaf keep their flavor (the 1 GHz grade's run record).
set reference_leaf {}
if {[info exists ::env(ECO_VT_KEEP_REFERENCE)] && $::env(ECO_VT_KEEP_REFERENCE)} {
    set index [lsearch -exact $outside -reference_pin]
    if {$index < 0} {
        utl::error FLW 983 "The port delays name no reference register."
    }
    set reference [$block findInst [get_full_name [get_cells -of_objects [lindex $outside [expr {$index + 1}]]]]]
    if {$reference eq "NULL"} {
        utl::error FLW 984 "The port delays' reference register is not in the layout."
    }
    foreach iterm [[[$reference findITerm CLK] getNet] getITerms] {
        dict set reference_leaf [$iterm getInst] 1
    }
    note "vt          [dict size $reference_leaf] cells on the clock leaf of [$reference getName] keep their flavor"
}

# Cells that may change flavor, most slack first: every flavor but RVT,
# outside the clock network, and no tie, tap, fill or clock gate
proc vt_candidates {pattern} {
    global block clock_cells reference_leaf
    set found {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp $pattern $name] || ![regexp {_ASAP7_75t_(SL|L)$} $name]
            || [regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG)} $name] || [dict exists $clock_cells $inst]
            || [dict exists $reference_leaf $inst]} continue
        set slack [cell_slack $inst slack_max]
        if {[$inst isDoNotTouch] && $slack < 1e30} continue
        lappend found [list $inst $slack]
    }
    return [lsort -real -decreasing -index 1 $found]
}

# Endpoints under a limit before the swaps, with their slack
set checks [list [list max $vt_limit slow] [list min $hold_margin fast] [list min $hold_margin slow]]
proc paths_under {kind limit corner} {
    find_timing_paths -path_delay $kind -corner $corner -slack_max [expr {$limit - 0.01}] \
        -group_path_count 2000 -endpoint_path_count 1
}
set under_before {}
foreach check $checks {
    check_mode $check
    set under {}
    foreach path [paths_under {*}$check] {
        dict set under [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    dict set under_before $check $under
}

# Recovery by the router's own repair, where the make rule asks for it
set vt_method $::env(ECO_VT_METHOD)
if {$vt_method eq "router"} {
    source $::env(ECO_REPAIR_TCL)
    eco_recover_power $vt_limit
}

# Own swap by slack, in two passes, each with the most slack first. SLVT
# cells first take their LVT twin, which saves about six sevenths of their
# leakage for the least delay, and every LVT cell then takes its RVT twin.
# A swap is kept where the timing of the cell holds.
set swapped {}
proc swap_flavor {inst flavor} {
    global db swapped vt_limit hold_margin
    set master [$inst getMaster]
    set name [$master getName]
    set twin [$db findMaster [regsub {_(SL|L)$} $name "_$flavor"]]
    if {$twin eq "NULL"} {
        return
    }

    # Spares are held by dont_touch and have no timing until a metal change
    # takes them, so the hold is lifted for the swap alone.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    if {[cell_slack $inst slack_max] >= $vt_limit
        && (![regexp {^(SDF|DFF)} $name] || [cell_slack $inst slack_min] >= $hold_margin)} {
        if {![dict exists $swapped $inst]} {
            dict set swapped $inst $master
        }
    } else {
        $inst swapMaster $master
    }
    $inst setDoNotTouch $held
}

# A swap can still cost a path that it is not on: through the load of a net
# that the path shares, since the twins' input capacitances differ, through
# the slew at a side input of a cell on the path, which the timer carries
# to the output whatever input switches, or through the clock leaf of
# either end. Each path under a limit that has lost slack to the swaps takes
# back the swaps on its own cells, or where it has none, the swaps on the
# nets of its cells and on its clock leaves, until no path is left.
proc failing_swaps {check} {
    global swapped under_before
    set block [ord::get_db_block]
    set before [dict get $under_before $check]
    set found {}
    foreach path [paths_under {*}$check] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[dict exists $before $endpoint] && [get_property $path slack] >= [dict get $before $endpoint] - 0.01} continue
        set own {}
        set nets {}
        set points [get_property $path points]
        set last [expr {[llength $points] - 1}]
        set index 0
        foreach point $points {
            set pin_name [get_full_name [get_property $point pin]]
            set inst [$block findInst [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]]
            if {$inst ne "NULL"} {
                if {[dict exists $swapped $inst]} {
                    dict set own $inst 1
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    if {($index > 0 && $index < $last) || [[$iterm getMTerm] getSigType] eq "CLOCK"
                        || $pin_name eq "[$inst getName]/[[$iterm getMTerm] getName]"} {
                        dict set nets $net 1
                    }
                }
            }
            incr index
        }
        if {[dict size $own]} {
            set found [dict merge $found $own]
            continue
        }
        foreach net [dict keys $nets] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $swapped $inst]} {
                    dict set found $inst 1
                }
            }
        }
    }
    return [dict keys $found]
}
proc take_back {inst} {
    global swapped refused
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [dict get $swapped $inst]
    $inst setDoNotTouch $held
    dict unset swapped $inst
    dict set refused $inst 1
}

# Swaps and take-backs repeat while a round keeps more swaps, since slack
# that a take-back frees can serve a cell that missed it before. A cell
# that was taken back is not tried again.
set refused {}
set undone 0
set rounds 0
for {set pass 1} {$pass <= 4 && $vt_method eq "own"} {incr pass} {
    set kept [dict size $swapped]
    scan_enable_held 1
    foreach {pattern flavor} {{_SL$} L {_L$} R} {
        foreach entry [vt_candidates $pattern] {
            lassign $entry inst slack
            if {$slack < $vt_limit} break
            if {![dict exists $refused $inst]} {
                swap_flavor $inst $flavor
            }
        }
    }
    while {$rounds < 40} {
        set back {}
        foreach check $checks {
            check_mode $check
            lappend back {*}[failing_swaps $check]
        }
        if {![llength $back]} break
        incr rounds
        foreach inst [lsort -unique $back] {
            take_back $inst
            incr undone
        }
    }
    note "vt          pass $pass: [dict size $swapped] swaps kept, $undone taken back in $rounds rounds"
    if {[dict size $swapped] <= $kept} break
}

# A path that lost slack with no swap near it would be missed above, so the
# stage keeps no swap unless the worst slacks hold their margins, or where
# the repair left them under a margin, the repair's slacks.
lassign [report_slacks swapped] vt_setup vt_hold_slow vt_hold_fast
if {$vt_setup < min($setup_margin, $repaired_setup) - 0.01
    || $vt_hold_slow < min($hold_margin, $repaired_hold_slow) - 0.01
    || $vt_hold_fast < min($hold_margin, $repaired_hold_fast) - 0.01} {
    utl::warn FLW 982 "The threshold swaps lost slack that no take-back restored, so all are taken back."
    foreach inst [dict keys $swapped] {
        take_back $inst
    }
}

# Count of each change of flavor, from the masters before the stage
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old [lindex [dict get $before $name] 0]
    set new [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $old -> from] && [regexp {_ASAP7_75t_(SL|L|R)$} $new -> to]
        && $from ne $to && [regsub {_(SL|L|R)$} $old ""] eq [regsub {_(SL|L|R)$} $new ""]} {
        dict incr changes "$from to $to"
    }
}
note "vt          $vt_method: [expr {[dict size $changes] ? $changes : "no change"}]"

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
