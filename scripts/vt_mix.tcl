# ==============================================================================
# vt_mix.tcl  Threshold-voltage mix by unit and by path slack
# ==============================================================================

# Reads the final netlist with its slow-corner parasitics and the functional
# constraints at DSU_PERIOD_PS, counts the standard cells of each flavor in
# each unit, and bins the SLVT cells by the worst setup slack through their
# output and by the unit where that path ends. Every SLVT cell is listed in
# VT_CELLS with its unit, the unit that its worst path ends in, and slack.
# Every cell is then binned by class, flavor and worst setup slack on any
# pin, with the leakage of each class and flavor from a sign-off power run's
# instance list (VT_POWER) when one is given.

foreach name {VT_NETLIST VT_SPEF VT_CELLS DSU_PERIOD_PS} {
    if {![info exists ::env($name)]} {
        puts "vt_mix: FAIL, $name is not given"
        exit 1
    }
}
foreach name {VT_NETLIST VT_SPEF} {
    if {![file readable $::env($name)]} {
        puts "vt_mix: FAIL, $::env($name) can't be read"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $::env(VT_NETLIST)
link_design dsu

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VT_SPEF)

# ------------------------------------------------------------------------------
# Count by unit and flavor
# ------------------------------------------------------------------------------

# A cell's unit is the first part of its name; clock, repair, fill and tap
# cells have names of their own and are counted as "other".
set units {u_seq u_rf u_add u_mac u_edit u_pack u_align_a u_align_b u_abuf u_bbuf u_rbuf u_operand}
proc unit_of {name} {
    global units
    set head [lindex [split $name .] 0]
    if {[lsearch -exact $units $head] >= 0} {
        return $head
    }
    return other
}
proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
        return $flavor
    }
    return ""
}

# Slack bins of the SLVT cells, in ps
set bins {-1e9 25 50 100 200 1e9}

set total 0
array set count {}
array set slvt_bin {}
array set serving {}
set listing [open $::env(VT_CELLS) w]
puts $listing "cell master unit endpoint_unit slack_ps"
foreach cell [get_cells *] {
    set master [get_property [get_property $cell liberty_cell] name]
    set flavor [flavor_of $master]
    if {$flavor eq ""} {
        continue
    }
    set name [get_full_name $cell]
    set unit [unit_of $name]
    incr total
    if {![info exists count($unit,$flavor)]} { set count($unit,$flavor) 0 }
    incr count($unit,$flavor)
    if {$flavor ne "SL"} {
        continue
    }
    set worst 1e9
    set served ""
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
            set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
            if {$path ne ""} {
                set endpoint [get_full_name [get_property $path endpoint]]
                set served [expr {[string first / $endpoint] < 0 ? "output_port" : [unit_of $endpoint]}]
            }
        }
    }
    if {$served eq ""} {
        set served unconstrained
    }
    if {![info exists serving($served)]} { set serving($served) 0 }
    incr serving($served)
    puts $listing [format "%s %s %s %s %s" $name $master $unit $served \
        [expr {$worst >= 1e9 ? "unconstrained" : [format %.1f $worst]}]]
    for {set index 1} {$index < [llength $bins]} {incr index} {
        if {$worst < [lindex $bins $index]} {
            set key [lindex $bins [expr {$index - 1}]]
            if {![info exists slvt_bin($key)]} { set slvt_bin($key) 0 }
            incr slvt_bin($key)
            break
        }
    }
}
close $listing

# ------------------------------------------------------------------------------
# Slack by class and flavor
# ------------------------------------------------------------------------------

# The clock network is traced from the clock port through buffers,
# inverters and clock gates, so that its cells are found by connection.
set clock_cells {}
set todo [get_nets [get_full_name [get_ports clk]]]
set seen {}
while {[llength $todo]} {
    set todo [lassign $todo net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_property $cell liberty_cell] name]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            dict set clock_cells [get_full_name $cell] 1
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend todo {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
}

proc class_of {name master} {
    global clock_cells
    if {[string match spare_* $name]} { return spare }
    if {[regexp {^ICG} $master]} { return clock_gate }
    if {[dict exists $clock_cells $name]} { return clock_tree }
    if {[regexp {^(SDF|DFF)} $master]} { return flop }
    if {[regexp {^HB} $master]} { return hold }
    if {[regexp {^TIE} $master]} { return tie }
    if {[regexp {^(BUF|INV)} $master]} { return buffer }
    return logic
}

# Leakage of each instance at SS from a sign-off power run, when given
set leakage {}
if {[info exists ::env(VT_POWER)] && $::env(VT_POWER) ne ""} {
    set table [open $::env(VT_POWER)]
    gets $table header
    set columns [split $header "\t"]
    set name_column [lsearch -exact $columns instance]
    set leak_column [lsearch -exact $columns leakage_w]
    if {$name_column < 0 || $leak_column < 0} {
        puts "vt_mix: FAIL, $::env(VT_POWER) has no instance or leakage_w column"
        exit 1
    }
    while {[gets $table line] >= 0} {
        set fields [split $line "\t"]
        dict set leakage [lindex $fields $name_column] [lindex $fields $leak_column]
    }
    close $table
}

# Worst setup slack on any pin of the cell, so that a flip-flop counts both
# the path into its data pin and the paths from its output
set class_bins {40 60 100 200 400 1e9}
set classes {flop clock_tree clock_gate hold buffer logic spare tie}
array set class_count {}
array set class_leak {}
foreach cell [get_cells *] {
    set master [get_property [get_property $cell liberty_cell] name]
    set flavor [flavor_of $master]
    if {$flavor eq "" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set name [get_full_name $cell]
    set class [class_of $name $master]
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    set bin unconstrained
    if {$worst < 1e9} {
        foreach high $class_bins {
            if {$worst < $high} {
                set bin $high
                break
            }
        }
    }
    if {![info exists class_count($class,$flavor,$bin)]} { set class_count($class,$flavor,$bin) 0 }
    incr class_count($class,$flavor,$bin)
    if {![info exists class_leak($class,$flavor)]} { set class_leak($class,$flavor) 0.0 }
    if {[dict exists $leakage $name]} {
        set class_leak($class,$flavor) [expr {$class_leak($class,$flavor) + [dict get $leakage $name]}]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "vt mix of %s, slow corner, functional mode at %s ps" $::env(VT_NETLIST) $::env(DSU_PERIOD_PS)]
puts [format "%-10s %8s %8s %8s %8s" unit LVT RVT SLVT "SLVT %"]
set sums {0 0 0}
foreach unit [concat $units other] {
    set row {}
    foreach flavor {L R SL} {
        lappend row [expr {[info exists count($unit,$flavor)] ? $count($unit,$flavor) : 0}]
    }
    set cells [expr {[lindex $row 0] + [lindex $row 1] + [lindex $row 2]}]
    set share [expr {$cells ? 100.0 * [lindex $row 2] / $cells : 0.0}]
    puts [format "%-10s %8d %8d %8d %8.1f" $unit {*}$row $share]
    set sums [list [expr {[lindex $sums 0] + [lindex $row 0]}] [expr {[lindex $sums 1] + [lindex $row 1]}] \
                   [expr {[lindex $sums 2] + [lindex $row 2]}]]
}
puts [format "%-10s %8d %8d %8d %8.1f" total {*}$sums [expr {100.0 * [lindex $sums 2] / $total}]]
puts ""
puts "SLVT cells by worst setup slack through the cell"
for {set index 1} {$index < [llength $bins]} {incr index} {
    set low [lindex $bins [expr {$index - 1}]]
    set high [lindex $bins $index]
    if {$low <= -1e9} {
        set label "below $high ps"
    } elseif {$high >= 1e9} {
        set label "$low ps and more"
    } else {
        set label "$low to $high ps"
    }
    puts [format "  %-16s %6d" $label [expr {[info exists slvt_bin($low)] ? $slvt_bin($low) : 0}]]
}
puts ""
puts "SLVT cells by the unit at the end of their worst path"
foreach served [lsort [array names serving]] {
    puts [format "  %-16s %6d" $served $serving($served)]
}
puts ""
puts "cells by class, flavor and worst setup slack on any pin (ps); leakage at SS in uW"
puts [format "%-11s %-4s %7s %7s %7s %7s %7s %7s %7s %7s %9s" class vt "<40" "40-60" "60-100" "100-200" "200-400" ">=400" uncon cells leakage]
foreach class $classes {
    foreach flavor {SL L R} {
        set row {}
        set cells 0
        foreach bin [concat $class_bins unconstrained] {
            set n [expr {[info exists class_count($class,$flavor,$bin)] ? $class_count($class,$flavor,$bin) : 0}]
            lappend row $n
            incr cells $n
        }
        if {$cells == 0} continue
        set leak [expr {[info exists class_leak($class,$flavor)] ? 1e6 * $class_leak($class,$flavor) : 0.0}]
        puts [format "%-11s %-4s %7d %7d %7d %7d %7d %7d %7d %7d %9.2f" $class $flavor {*}$row $cells $leak]
    }
}
if {[dict size $leakage]} {
    set sum 0.0
    foreach key [array names class_leak] { set sum [expr {$sum + $class_leak($key)}] }
    puts [format "standard-cell leakage at SS %.4f mW" [expr {1e3 * $sum}]]
}
if {$total == 0} {
    puts "vt_mix: FAIL, no standard cell found"
    exit 1
}

# The share of SLVT cells against the requirements' limit, where one is given
set slvt_share [expr {100.0 * [lindex $sums 2] / $total}]
if {[info exists ::env(VT_SLVT_LIMIT)] && $::env(VT_SLVT_LIMIT) ne ""} {
    if {![string is double -strict $::env(VT_SLVT_LIMIT)]} {
        puts "vt_mix: FAIL, VT_SLVT_LIMIT $::env(VT_SLVT_LIMIT) is no number"
        exit 1
    }
    if {$slvt_share > $::env(VT_SLVT_LIMIT)} {
        puts [format "vt_mix: FAIL, SLVT share %.1f %% of %d cells is over %s %%" $slvt_share $total $::env(VT_SLVT_LIMIT)]
        exit 1
    }
    puts [format "SLVT share %.1f %% of %d cells, within %s %%" $slvt_share $total $::env(VT_SLVT_LIMIT)]
}
puts "vt_mix: done"
