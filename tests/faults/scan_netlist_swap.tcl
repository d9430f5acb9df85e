# ==============================================================================
# scan_netlist_swap.tcl  Deliberate test bug: two scan inputs swapped in the netlist
# ==============================================================================

# Swaps the scan input nets (SI) of the first two scan flip-flops of the
# ECO stage's netlist whose scan input nets differ. The file is replaced,
# not written over, because the build copy may share it.

# The routed netlist is the released layout's unless another is named
set netlist_file build/flow/results/asap7/dsu/base_eco/6_final.v
if {$argc > 0} {
    set netlist_file [lindex $argv 0]
}
set handle [open $netlist_file]
set text [read $handle]
close $handle

set pattern {\n SDFH\w+ (?:\\\S+ |\S+ )\s*\([^;]*?\.SI\(([^()]*)\)[^;]*;}
set found {}
foreach {range net_range} [regexp -all -inline -indices $pattern $text] {
    set net [string range $text {*}$net_range]
    if {![llength $found] || $net ne [lindex $found 0 1]} {
        lappend found [list $net_range $net]
    }
    if {[llength $found] == 2} break
}
if {[llength $found] != 2} {
    puts stderr "scan_netlist_swap: fewer than two scan flip-flops in $netlist_file"
    exit 1
}
lassign $found first second

# The later one first, so that the earlier range still holds
set text [string replace $text {*}[lindex $second 0] [lindex $first 1]]
set text [string replace $text {*}[lindex $first 0] [lindex $second 1]]

set handle [open $netlist_file.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist_file.fault $netlist_file
puts "scan_netlist_swap: scan input nets [lindex $first 1] and [lindex $second 1] swapped in $netlist_file"
