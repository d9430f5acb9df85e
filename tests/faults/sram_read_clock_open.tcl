# ==============================================================================
# sram_read_clock_open.tcl  Deliberate test bug: one SRAM read gate held open
# ==============================================================================

# Ties the enable of the high result SRAM's read clock gate in the routed
# netlist to 1, as the surviving control mutant of sign-off's mutant check
# does. No port sees it, and the idle simulation must find the SRAM's read
# clock running. The file is replaced, not written over, because the build
# copy may share it.

set netlist_file build/flow/results/asap7/dsu/base_eco/6_final.v
if {$argc > 0} {
    set netlist_file [lindex $argv 0]
}
set handle [open $netlist_file]
set text [read $handle]
close $handle

set pattern {(\n ICG\w+ \\u_rbuf\.u_sram_high\.u_read_gate\.u_icg\s+\(\.ENA\()([^()]*)(\))}
if {![regexp $pattern $text -> head net tail]} {
    puts stderr "sram_read_clock_open: no read clock gate of the high result SRAM in $netlist_file"
    exit 1
}
regsub $pattern $text "\\11'b1\\3" text

set handle [open $netlist_file.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist_file.fault $netlist_file
puts "sram_read_clock_open: ENA of the high result SRAM's read clock gate tied to 1 instead of $net in $netlist_file"
