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

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [master_of $iterm]] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return ""
}

# The net that feeds the first flop: the port's own, or that behind its buffers
proc chain_start {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {$net ne "NULL" && [scan_load $net] eq ""} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [master_of $iterm]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
    if {$net eq "NULL"} {
        utl::error FLW 953 "scan_in\[$chain\] reaches no scan flop."
    }
    return $net
}

# The buffer input that the last flop drives towards the port
proc chain_end {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set end ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [string match SDFH* [master_of $driver]]} break
        if {![string match BUF* [master_of $driver]]} {
            utl::error FLW 954 "scan_out\[$chain\] is driven through [[$driver getInst] getName]."
        }
        set end [[$driver getInst] findITerm A]
        set net [$end getNet]
    }
    if {$end eq ""} {
        utl::error FLW 955 "scan_out\[$chain\] has no buffer before the chain's last flop."
    }
    return $end
}

proc chain_flops {net} {
    set flops {}
    while {[set iterm [scan_load $net]] ne ""} {
        set flop [$iterm getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    return $flops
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
set total_before 0
set total_after 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set start [chain_start $block $chain]
    set end [chain_end $block $chain]
    set flops [chain_flops $start]
    if {[$end getNet] ne [[[lindex $flops end] findITerm QN] getNet]} {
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

    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    $end disconnect
    set net $start
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $end connect $net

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

# Every scan flop must still be on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != $total_flops} {
    utl::error FLW 957 "$total_flops of $scan_flops scan flops were found on the chains."
}

utl::info FLW 952 "Scan chains ordered by clock leaf: $total_before leaf changes before, $total_after after."
