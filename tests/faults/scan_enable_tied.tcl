# ==============================================================================
# scan_enable_tied.tcl  Deliberate test bug: one flop's scan enable tied low
# ==============================================================================

# Ties the scan enable (SE) of the first scan flip-flop of the ECO stage's
# netlist to 0. Its chain stays connected, so the trace passes, but the flop
# loads its functional input in shift. The file is replaced, not written
# over, because the build copy may share it.

# The routed netlist is the released layout's unless another is named
set netlist_file build/flow/results/asap7/dsu/base_eco/6_final.v
if {$argc > 0} {
    set netlist_file [lindex $argv 0]
}
set handle [open $netlist_file]
set text [read $handle]
close $handle

set pattern {(\n SDFH\w+ (\\\S+ |\S+ )\s*\([^;]*?\.SE\()([^()]*)(\))}
if {![regexp $pattern $text -> head flop net tail]} {
    puts stderr "scan_enable_tied: no scan flip-flop with an SE pin in $netlist_file"
    exit 1
}
regsub $pattern $text "\\11'b0\\4" text

set handle [open $netlist_file.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist_file.fault $netlist_file
puts "scan_enable_tied: SE of [string trim $flop] tied to 0 instead of $net in $netlist_file"
