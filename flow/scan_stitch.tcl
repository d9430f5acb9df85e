# ==============================================================================
# scan_stitch.tcl  Sixteen scan chains stitched by location
# ==============================================================================

# The flops are cut into sixteen stripes of equal count from west to east.
# Each chain climbs the west half of its stripe and comes back down the east
# half, so that it starts and ends at its own ports on the south edge. SDFH
# has only QN, so every stage inverts.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets at the ports
# ------------------------------------------------------------------------------

# The net that a chain starts from: the port's own, or that of its buffer.
proc chain_source {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

# Hand the port's buffer over from its tie cell to the chain's end. The
# port buffering before placement skips ports that a tie cell drives, so
# the buffer is made here where there is none, beside the chain's last flop.
proc chain_sink {block port net last_flop} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set target_iterm ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set target_iterm [$driver findITerm A]
            }
        }
    }
    if {$target_iterm ne ""} {
        set old_net [$target_iterm getNet]
        $target_iterm disconnect
        $target_iterm connect $net
    } else {
        set old_net $port_net
        set stem [string map {[ _ ] {}} $port]
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set buffer [odb::dbInst_create $block $master "${stem}_buffer"]
        lassign [$last_flop getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block "${stem}_port"]
        $bterm disconnect
        $bterm connect $buffered
        [$buffer findITerm Y] connect $buffered
        [$buffer findITerm A] connect $net
    }
    # Drop the tie cell once nothing reads it.
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set readers 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} { incr readers }
        }
        if {$readers == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
}

proc output_net {block flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Stripes
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]

set chains [llength [get_ports scan_in*]]
set total  [llength $flops]
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report [format "%-6s %6s  %s" chain flops "first / last"]

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $count - 1}]]
    incr start $count

    # Up the west half, down the east half
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order [lmap entry [concat $west $east] { lindex $entry 0 }]

    # ----------------------------------------------------------------------------
    # Stitch
    # ----------------------------------------------------------------------------

    set net [chain_source $block "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $block $flop]
    }
    chain_sink $block "scan_out\[$chain\]" $net [lindex $order end]

    puts $report [format "%-6d %6d  %s / %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

utl::info FLW 951 "$total scan flip-flops stitched into $chains chains."
