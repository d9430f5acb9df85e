# ==============================================================================
# scan_def_swap.tcl  Deliberate test bug: two scan inputs swapped in the DEF
# ==============================================================================

# Swaps the scan input (SI) connections of the first two flip-flops of the
# ECO stage's routed DEF whose scan inputs are on different nets. The file
# is replaced, not written over, because the build copy may share it.

# The routed DEF is the released layout's unless another is named
set def_file build/flow/results/asap7/dsu/base_eco/6_final.def
if {$argc > 0} {
    set def_file [lindex $argv 0]
}
set handle [open $def_file]
set text [read $handle]
close $handle

set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
    puts stderr "scan_def_swap: no NETS section in $def_file"
    exit 1
}
set nets [string map {"\n    - " "\u0001\n    - "} [string range $text $start $end]]
set nets [split $nets "\u0001"]

# First two nets that each reach a scan input
set found {}
set index 0
foreach net $nets {
    if {[regexp {\( (\S+) SI \)} $net -> flop]} {
        lappend found $index $flop
        if {[llength $found] == 4} break
    }
    incr index
}
if {[llength $found] != 4} {
    puts stderr "scan_def_swap: fewer than two scan input nets in $def_file"
    exit 1
}
lassign $found first_index first_flop second_index second_flop

set first_net [lindex $nets $first_index]
set second_net [lindex $nets $second_index]
set first_net [string map [list "( $first_flop SI )" "( $second_flop SI )"] $first_net]
set second_net [string map [list "( $second_flop SI )" "( $first_flop SI )"] $second_net]
lset nets $first_index $first_net
lset nets $second_index $second_net

set handle [open $def_file.fault w]
puts -nonewline $handle [string range $text 0 [expr {$start - 1}]]
puts -nonewline $handle [join $nets ""]
puts -nonewline $handle [string range $text [expr {$end + 1}] end]
close $handle
file rename -force $def_file.fault $def_file
puts "scan_def_swap: scan inputs of $first_flop and $second_flop swapped in $def_file"
