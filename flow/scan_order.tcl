# ==============================================================================
# scan_order.tcl  Scan flops grouped by clock leaf after the tree
# ==============================================================================

# A shift link between two flops of one leaf net meets hold at FF with about
# 10 ps to spare, while a link between leaves takes their skew and can miss.
# Each chain keeps its flops, ports and end buffer from the stitching, and its
# flops are put in runs of one leaf net. Runs and the flops in each follow the
# chain's path up the west half of its stripe and down the east half. Only the
# SI pins and the end buffer's input are moved, since QN also drives logic.

set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# Repair at placement may have put buffers or inverter pairs on a QN net,
# with an SI behind them, so links are followed through such cells.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Input pins that a net reaches directly or through buffers and inverters
proc reached_pins {net} {
    set pins {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend pins $iterm
            set inst [$iterm getInst]
            if {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

proc scan_inputs {net} {
    set found {}
    foreach iterm [reached_pins $net] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return $found
}

# The net at the first flop's SI, behind the port's buffers
proc chain_start {block chain} {
    set first [scan_inputs [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {[llength $first] != 1} {
        utl::error FLW 953 "scan_in\[$chain\] reaches [llength $first] scan flops."
    }
    return [[lindex $first 0] getNet]
}

# The input at the head of the cells that serve the scan_out port alone
proc chain_end {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set end ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]] || [load_count $net] != 1} break
        set end [[$driver getInst] findITerm A]
        set net [$end getNet]
    }
    if {$end eq ""} {
        utl::error FLW 955 "scan_out\[$chain\] has no buffer of its own."
    }
    return $end
}

proc chain_flops {net} {
    set flops {}
    while {[llength [set next [scan_inputs $net]]] == 1} {
        set flop [[lindex $next 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $next] > 1} {
        utl::error FLW 954 "Net [$net getName] reaches [llength $next] scan flops."
    }
    return $flops
}

# Buffers and inverters that drive nothing once the SI pins have moved are
# taken out, back towards the QN net that fed them.
proc remove_unloaded {block name} {
    set removed 0
    set net [$block findNet $name]
    while {$net ne "NULL" && [load_count $net] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} break
        set inst [$driver getInst]
        set source [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $source
    }
    return $removed
}

proc leaf_of {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

proc leaf_changes {flops} {
    set changes 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[leaf_of $from] ne [leaf_of $to]} { incr changes }
    }
    return $changes
}

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------

set chains [llength [get_ports scan_in*]]
set report [open $::env(REPORTS_DIR)/4_scan_order.txt w]
puts $report [format "%-6s %6s %7s %15s %14s  %s" chain flops leaves "changes before" "changes after" "first / last"]

set total_flops 0
set total_removed 0
set total_before 0
set total_after 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set start [chain_start $block $chain]
    set end [chain_end $block $chain]
    set flops [chain_flops $start]
    if {$end ni [reached_pins [[[lindex $flops end] findITerm QN] getNet]]} {
        utl::error FLW 956 "Chain $chain does not end at its scan_out buffer."
    }

    # Position along the path: height on the way up, then the distance back
    # down, so that the east half follows the west half.
    set half [expr {[llength $flops] / 2}]
    set runs [dict create]
    set index 0
    foreach flop $flops {
        set box [$flop getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set along [expr {$index < $half ? $y : 2 * $core_top - $y}]
        dict lappend runs [leaf_of $flop] [list $flop $along]
        incr index
    }

    set means {}
    dict for {leaf members} $runs {
        set sum 0.0
        foreach member $members { set sum [expr {$sum + [lindex $member 1]}] }
        lappend means [list $leaf [expr {$sum / [llength $members]}]]
    }
    set order {}
    foreach entry [lsort -real -index 1 $means] {
        foreach member [lsort -real -index 1 [dict get $runs [lindex $entry 0]]] {
            lappend order [lindex $member 0]
        }
    }

    # --------------------------------------------------------------------------
    # Stitch again
    # --------------------------------------------------------------------------

    set emptied {}
    foreach iterm [concat [lmap flop $flops { $flop findITerm SI }] [list $end]] {
        lappend emptied [[$iterm getNet] getName]
        $iterm disconnect
    }
    set net $start
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $end connect $net
    foreach name $emptied {
        incr total_removed [remove_unloaded $block $name]
    }

    set before [leaf_changes $flops]
    set after [leaf_changes $order]
    incr total_flops [llength $order]
    incr total_before $before
    incr total_after $after
    puts $report [format "%-6d %6d %7d %15d %14d  %s / %s" $chain [llength $order] [dict size $runs] \
        $before $after [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report [format "%-6s %6d %7s %15d %14d" total $total_flops "" $total_before $total_after]
close $report

# Every scan flop must still be on a chain. Spare flops are on none, since
# their clock is tied low.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
if {$scan_flops != $total_flops} {
    utl::error FLW 957 "$total_flops of $scan_flops scan flops were found on the chains."
}

utl::info FLW 952 "Scan chains ordered by clock leaf: $total_before leaf changes before, $total_after after,\
    $total_removed buffers and inverters left without loads removed."
