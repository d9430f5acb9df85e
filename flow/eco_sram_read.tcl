# ==============================================================================
# eco_sram_read.tcl  SRAM read patch on the routed layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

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
read_db $::env(ECO_SOURCE)

set ::clock_tree_built 1
source $::env(DSU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

foreach corner {slow fast} key {SLOW FAST} {
    set spef $::env(ECO_SPEF_$key)
    if {![file readable $spef]} {
        utl::error FLW 981 "Parasitics $spef of the $corner corner can't be read."
    }
    read_spef -corner $corner $spef
}
note "layout      $::env(ECO_SOURCE)"
note "netlist     $::env(ECO_NETLIST)"
note "parasitics  $::env(ECO_SPEF_SLOW), $::env(ECO_SPEF_FAST)"

proc report_slacks {label} {
    set setup     [worst_slack -max -corner slow]
    set tns       [total_negative_slack -max -corner slow]
    set hold_slow [worst_slack -min -corner slow]
    set hold_fast [worst_slack -min -corner fast]
    note [format "%-11s setup SS %6.1f ps, TNS %7.1f ps, hold SS %6.1f ps, hold FF %6.1f ps" \
        $label $setup $tns $hold_slow $hold_fast]
}

report_slacks before

set db    [ord::get_db]
set block [ord::get_db_block]

# Cells and connections before the edits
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

# The router follows every edit from here on.
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist of the patched RTL
# ------------------------------------------------------------------------------

# The netlist is flat, one cell a statement, with bus pins given as
# concatenations from the highest bit down.
proc strip_name {name} {
    return [string trimleft [string trim $name] "\\"]
}

set text [read [set file [open $::env(ECO_NETLIST)]]]
close $file
set body [string range $text [string first ";" $text [string first "module" $text]] end]

array set new_master {}
array set new_pins {}
array set new_driver {}
foreach statement [split $body ";"] {
    if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name connections]} {
        if {[string first "(" $statement] >= 0} {
            utl::error FLW 991 "A statement of the new netlist can't be read: [string range [string trim $statement] 0 80]"
        }
        continue
    }
    if {$master in {wire input output module endmodule assign}} continue
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        utl::error FLW 982 "Cell $master of the new netlist is not in the libraries."
    }
    set name [strip_name $name]
    set new_master($name) $master
    set pins {}
    foreach {-> pin nets} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|[^\)]*?)\s*\)} $connections] {
        if {[string index $nets 0] eq "\{"} {
            set bits [lmap bit [split [string trim $nets "{} "] ","] { strip_name $bit }]
            set width [llength $bits]
            foreach bit $bits {
                incr width -1
                lappend pins "$pin\[$width\]" $bit
            }
        } else {
            lappend pins $pin [strip_name $nets]
        }
    }
    set new_pins($name) $pins
    foreach {pin net} $pins {
        set mterm [$master_object findMTerm $pin]
        if {$mterm eq "NULL"} {
            utl::error FLW 983 "Cell $master has no pin $pin."
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            set new_driver($net) [list $name $pin]
        }
    }
}
note "new netlist [array size new_master] cells"

proc is_register {master} { return [regexp {^(DFF|SDF)} $master] }
proc is_macro {master}    { return [regexp {^fakeregfile} $master] }
proc is_gate_cell {master} { return [regexp {^ICG} $master] }
proc is_tie {master}      { return [regexp {^TIE} $master] }
proc is_repeater {master} { return [regexp {^(BUF|HB)} $master] }
proc is_sequential {master} {
    return [expr {[is_register $master] || [is_macro $master] || [is_gate_cell $master]}]
}

proc new_pin_net {name pin} {
    global new_pins
    foreach {candidate net} $new_pins($name) {
        if {$candidate eq $pin} { return $net }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Changed endpoints
# ------------------------------------------------------------------------------

set new_registers {}
foreach name [lsort [array names new_master]] {
    if {[is_register $new_master($name)] && [$block findInst $name] eq "NULL"} {
        lappend new_registers $name
    }
}
note "new registers [llength $new_registers]"

# Registers, ports and macro outputs that a net of the new netlist reads
array set new_leaf_memo {}
proc new_leaves {net} {
    global new_leaf_memo new_driver new_master new_pins
    if {[info exists new_leaf_memo($net)]} { return $new_leaf_memo($net) }
    set new_leaf_memo($net) {}
    if {![info exists new_driver($net)]} {
        set leaves [list $net]
    } else {
        lassign $new_driver($net) name pin
        set master $new_master($name)
        if {[is_tie $master]} {
            set leaves {}
        } elseif {[is_sequential $master]} {
            set leaves [list "$name/$pin"]
        } else {
            set leaves {}
            foreach {input source} $new_pins($name) {
                if {$source ne $net} {
                    lappend leaves {*}[new_leaves $source]
                }
            }
            set leaves [lsort -unique $leaves]
        }
    }
    set new_leaf_memo($net) $leaves
    return $leaves
}

# Database names with their escapes taken out
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc reads_new_register {net} {
    global new_registers
    foreach leaf [new_leaves $net] {
        if {[lindex [split $leaf /] 0] in $new_registers} { return 1 }
    }
    return 0
}

# An endpoint changes where its cone in the new netlist reads a new
# register. The SRAMs' read pins are what the patch changes, so their cones
# are copied whatever they read: a read enable that became an OR of the same
# registers reads no new register, and no comparison of names shows that.
set endpoints {}
foreach name [lsort [array names new_master]] {
    set master $new_master($name)
    if {![is_sequential $master] || $name in $new_registers} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 984 "$name of the new netlist is not in the layout."
    }
    foreach {pin net} $new_pins($name) {
        if {$pin in {CLK rclk wclk} || [[[$inst getMaster] findMTerm $pin] getIoType] ne "INPUT"} continue
        set changed [expr {[reads_new_register $net]
                           || ([is_macro $master] && [regexp {^(ren_in|raddr_in)} $pin])}]
        if {$changed} {
            lappend endpoints [list $name $pin $net]
        }
    }
}

set groups {}
foreach endpoint $endpoints {
    lassign $endpoint name pin
    dict incr groups [regsub -all {\[\d+\]} "$name/$pin" {[]}]
}
note "changed endpoints [llength $endpoints] of cells in the layout, by kind:"
dict for {group count} $groups {
    note [format "    %4d  %s" $count $group]
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

set eco_cells {}
set eco_nets {}

proc eco_name {kind name} {
    global block
    set stem "eco_[string trim $name _]"
    set candidate $stem
    set index 0
    while {($kind eq "inst" && [$block findInst $candidate] ne "NULL")
           || ($kind eq "net" && [$block findNet $candidate] ne "NULL")} {
        set candidate "${stem}_[incr index]"
    }
    return $candidate
}

proc eco_net {name} {
    global block eco_nets
    set net [odb::dbNet_create $block [eco_name net $name]]
    lappend eco_nets $net
    return $net
}

# Each new flop is the scan twin of its flop in the new netlist and takes
# that flop's name.
array set copied {}
foreach name $new_registers {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} $new_master($name) -> drive]} {
        utl::error FLW 985 "$name is a $new_master($name), which has no scan twin."
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] [string map {[ \\[ ] \\]} $name]]
    lappend eco_cells $inst
    set net [eco_net [new_pin_net $name QN]]
    [$inst findITerm QN] connect $net
    set copied([new_pin_net $name QN]) $net
}

# ------------------------------------------------------------------------------
# Cones of the changed endpoints
# ------------------------------------------------------------------------------

# The net that a port reaches the logic through: the port's own, or that
# of its input buffer.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 986 "Port $name of the new netlist is not in the layout."
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

# A cone is copied down to registers, ports and macro outputs, each gate
# once with all its outputs, with the new netlist's cells under new names.
proc copy_net {net} {
    global copied new_driver new_master block
    if {[info exists copied($net)]} { return $copied($net) }
    if {![info exists new_driver($net)]} {
        set copied($net) [port_net $net]
        return $copied($net)
    }
    lassign $new_driver($net) name pin
    if {[is_sequential $new_master($name)]} {
        set iterm [[$block findInst $name] findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [eco_net $net]
        }
        set copied($net) [$iterm getNet]
        return $copied($net)
    }
    copy_gate $name
    return $copied($net)
}

proc copy_gate {name} {
    global copied new_master new_pins block db eco_cells
    set master [$db findMaster $new_master($name)]
    set inst [odb::dbInst_create $block $master [eco_name inst $name]]
    lappend eco_cells $inst
    set inputs {}
    foreach {pin net} $new_pins($name) {
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
            set output [eco_net $net]
            [$inst findITerm $pin] connect $output
            set copied($net) $output
        } else {
            lappend inputs $pin $net
        }
    }
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect [copy_net $net]
    }
}

# An endpoint behind hold buffers of its own keeps them: the cone drives
# the first buffer.
proc endpoint_head {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![is_repeater [[$driver getMaster] getName]]} break
        set iterm [$driver findITerm A]
    }
    return $iterm
}

set cut_nets {}
foreach name $new_registers {
    [[$block findInst $name] findITerm D] connect [copy_net [new_pin_net $name D]]
}
foreach endpoint $endpoints {
    lassign $endpoint name pin net
    set head [endpoint_head [[$block findInst $name] findITerm $pin]]
    if {[$head getNet] ne "NULL"} {
        lappend cut_nets [[$head getNet] getName]
        $head disconnect
    }
    $head connect [copy_net $net]
}
note "cone copies [expr {[llength $eco_cells] - [llength $new_registers]}] gates, [llength $eco_nets] nets"

# ------------------------------------------------------------------------------
# Clock and scan enable of the new flops
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean place of the cells that drive it and
# that it drives, in a few rounds, so that chains of new gates settle
# between the old cells at their ends.
set places {}
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
            lappend found [$other getInst]
        }
    }
    return $found
}
for {set round 0} {$round < 8 || [dict size $places] < [llength $eco_cells]} {incr round} {
    if {$round > 100} {
        utl::error FLW 990 "[expr {[llength $eco_cells] - [dict size $places]}] new cells reach no placed cell."
    }
    foreach inst $eco_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            if {[dict exists $places $other]} {
                lassign [dict get $places $other] x y
            } elseif {[$other getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
                lassign [centre $other] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set places $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# A new flop takes the clock leaf and the scan enable net of the nearest
# flop of its unit that the new netlist clocks from the same net, on a leaf
# that drives fewer sinks than the largest leaf of that clock, so that no
# leaf grows beyond the sizes that the tree was built and timed with.
set unit_flops {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* $name]
        && [lsearch -exact $new_registers $name] < 0 && [info exists new_master($name)]} {
        dict lappend unit_flops [lindex [split $name .] 0] [list $inst [new_pin_net $name CLK]]
    }
}

proc nearest {candidates x y} {
    set best ""
    set best_distance 0
    foreach inst $candidates {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc sink_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

set leaf_limits {}
dict for {unit entries} $unit_flops {
    foreach entry $entries {
        lassign $entry other other_clock
        set sinks [sink_count [[$other findITerm CLK] getNet]]
        if {![dict exists $leaf_limits $other_clock] || $sinks > [dict get $leaf_limits $other_clock]} {
            dict set leaf_limits $other_clock $sinks
        }
    }
}

foreach name $new_registers {
    set inst [$block findInst $name]
    lassign [dict get $places $inst] x y
    set clock [new_pin_net $name CLK]
    set leaf_limit [dict get $leaf_limits $clock]
    set candidates {}
    foreach entry [dict get $unit_flops [lindex [split $name .] 0]] {
        lassign $entry other other_clock
        if {$other_clock eq $clock && [sink_count [[$other findITerm CLK] getNet]] < $leaf_limit} {
            lappend candidates $other
        }
    }
    set reference [nearest $candidates $x $y]
    if {$reference eq ""} {
        utl::error FLW 987 "No flop of the unit of $name is clocked like it."
    }
    [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]

    # The scan enable tree keeps to 64 loads a net.
    set enable [[$reference findITerm SE] getNet]
    if {[load_count $enable] >= 64} {
        set others {}
        foreach entry [dict get $unit_flops [lindex [split $name .] 0]] {
            set other [lindex $entry 0]
            if {[load_count [[$other findITerm SE] getNet]] < 64} { lappend others $other }
        }
        set enable [[[nearest $others $x $y] findITerm SE] getNet]
    }
    [$inst findITerm SE] connect $enable
    note [format "flop %-40s clock %-22s (limit %2d sinks), scan enable %-10s beside %s" $name \
        [[[$inst findITerm CLK] getNet] getName] $leaf_limit [$enable getName] [$reference getName]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Scan inputs reached from a net, directly or through buffers and inverters
proc scan_inputs {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Chain and clock leaf of the next flop for each chained flop
set chains [llength [get_ports scan_in*]]
set chain_of {}
set next_leaf {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous ""
    while {[llength [set next [scan_inputs $net]]] == 1} {
        set flop [[lindex $next 0] getInst]
        dict set chain_of $flop $chain
        dict set next_leaf $flop ""
        if {$previous ne ""} {
            dict set next_leaf $previous [[$flop findITerm CLK] getNet]
        }
        set previous $flop
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
}

# Lengths after the insertion, within one flop of each other, the longest
# chains taking the odd flops
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_registers]}]
set order [lsort -integer -decreasing -indices $lengths]
set room {}
set index 0
foreach chain $order {
    set target [expr {$total / $chains + ($index < $total % $chains ? 1 : 0)}]
    dict set room $chain [expr {$target - [lindex $lengths $chain]}]
    incr index
}
if {[lsearch -regexp [dict values $room] {^-}] >= 0} {
    utl::error FLW 988 "The chains of [join $lengths ", "] flops can't be balanced by adding flops."
}
note "chains before [join $lengths " "]"

# Each new flop follows the nearest chained flop of its own clock leaf on a
# chain with room, whose next flop is on that leaf too where one is, so that
# both shift links stay inside one leaf.
proc link_after {flop new_flop} {
    global block cut_nets
    set net [[$flop findITerm QN] getNet]
    set next [scan_inputs $net]
    if {[llength $next] != 1} {
        # The chain's end: the input of the scan_out port's buffer
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match *_buffer [[$iterm getInst] getName]]} {
                set next [list $iterm]
            }
        }
    }
    if {[llength $next] != 1} {
        utl::error FLW 989 "The scan link after [$flop getName] can't be found."
    }
    # Hold buffers of the old link stay on it, behind the new flop.
    set follower [endpoint_head [lindex $next 0]]
    lappend cut_nets [[$follower getNet] getName]
    $follower disconnect
    $follower connect [[$new_flop findITerm QN] getNet]
    [$new_flop findITerm SI] connect $net
}

foreach name $new_registers {
    set inst [$block findInst $name]
    set leaf [[$inst findITerm CLK] getNet]
    lassign [dict get $places $inst] x y
    set inside {}
    set same {}
    set other {}
    dict for {flop chain} $chain_of {
        if {[dict get $room $chain] <= 0} continue
        if {[[$flop findITerm CLK] getNet] ne $leaf} {
            lappend other $flop
        } elseif {[dict get $next_leaf $flop] eq $leaf} {
            lappend inside $flop
        } else {
            lappend same $flop
        }
    }
    set flop [nearest [lsearch -inline -not [list $inside $same $other] {}] $x $y]
    set chain [dict get $chain_of $flop]
    link_after $flop $inst
    dict incr room $chain -1
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    note [format "scan %-40s after %-40s chain %2d" $name [$flop getName] $chain]
}
note "chains after [join $lengths " "]"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# Gates that drive nothing once the endpoints and links have moved are taken
# out, back along their inputs. Flops, macros, clock gates, ties, spares,
# taps and fill stay.
proc input_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set removed {}
set todo $cut_nets
while {[llength $todo]} {
    set todo [lassign $todo name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [input_loads $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [lsearch -exact $eco_cells $driver] >= 0} continue
    set master [[$driver getMaster] getName]
    if {[is_sequential $master] || [is_tie $master] || [string match spare_* [$driver getName]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set busy 0
    foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [input_loads [$output getNet]] > 0} {
            set busy 1
        }
    }
    if {$busy} continue
    set inputs {}
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [[$input getNet] getName] }
    }
    lappend removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend todo {*}$inputs
}
note "dead gates removed [llength $removed]"
foreach entry $removed {
    note "    removed $entry"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

foreach inst $eco_cells {
    if {[dict exists $places $inst]} {
        lassign [dict get $places $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Only new and resized cells are legalized; every other cell stays put.
proc legalize {} {
    global block before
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
}
legalize
report_slacks edited
report_checks -path_delay max -group_path_count 4 -fields {fanout cap slew} -digits 1

# Distance from each new cell's first place to its legal one
set far 0
set farthest 0.0
foreach inst $eco_cells {
    lassign [dict get $places $inst] x y
    lassign [$inst getLocation] legal_x legal_y
    set distance [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 5.0} { incr far }
    set farthest [expr {max($farthest, $distance)}]
}
note [format "legalized   %d new cells more than 5 um from their first place, at most %.1f um" $far $farthest]

# ------------------------------------------------------------------------------
# Timing of the new paths
# ------------------------------------------------------------------------------

# The delay cells are freed for hold repair alone, as after the tree. Every
# placed cell stays where it is. The cells of release 1.1 are also kept at
# their sizes, so that the repair buffers the new loads on old nets rather
# than resizing the old drivers, and the nets that the ECO left as they were
# get no buffers for slew or setup.
set_dont_use $::env(DONT_USE_CELLS)
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { $inst setDoNotTouch 1 }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_last_gasp -verbose

# The new nets are timed here on estimated wires, which read hold up to
# 2 ps better than sign-off's extraction, so paths through the ECO's own
# nets are given 5 ps more hold margin.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin [expr {$::env(ECO_HOLD_MARGIN) + 5}] -hold_missed_only -skip_cell_moves -verbose
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Hold may also move on old paths of the leaves that took new flops.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -verbose
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { $inst setDoNotTouch 0 }
}
legalize
check_placement -verbose
report_slacks repaired

# The repair's buffers and nets take the ECO's prefix too, so that every
# cell and net of the ECO can be counted by name.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![string match eco_* $name] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst rename [eco_name inst $name]
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] && ![string match eco_* $name] && [$net getSigType] ni {POWER GROUND}} {
        $net rename [eco_name net $name]
    }
}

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
set flops 0
set gates 0
set buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
    } elseif {[lsearch -exact $eco_cells $inst] >= 0} {
        incr gates
    } else {
        incr buffers
    }
}
note "cells       $added added ($flops flops, $gates gates of the cones, $buffers of the repair),\
    [llength $removed] removed, $resized resized, [dict size $touched] nets routed again"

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
# Timing after the ECO
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slacks after
close $report
