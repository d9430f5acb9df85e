# ==============================================================================
# scan_trace.tcl  Scan chain lengths and inversions from a netlist
# ==============================================================================

# Run as: tclsh scan_trace.tcl NETLIST.v CHAINS.svh [ORDER.txt]
# Each chain is followed backwards from scan_out[k] through buffers,
# inverters and scan flip-flops (SI to QN or Q) until it reaches a scan_in
# port. Any other driver, a loop, a chain that starts at another chain's
# port, a flip-flop that no chain passes through, or a spare flip-flop that
# one does, fails the run.

if {[llength $argv] ni {2 3}} {
    puts stderr "usage: scan_trace.tcl NETLIST.v CHAINS.svh \[ORDER.txt\]"
    exit 2
}
lassign $argv netlist_file header_file order_file

if {![file readable $netlist_file]} {
    puts stderr "scan_trace: no netlist $netlist_file"
    exit 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set handle [open $netlist_file r]
set text [read $handle]
close $handle

# Outputs of the cells that can sit on a chain or end one
set output_pins {Y QN Q GCLK H L CON SN}

set scan_width ""
set out_width  ""
set flops      {}
set sequential {}
array set driver {}
array set assigned {}
array set cell_master {}
array set cell_pins {}

foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s+\[(\d+):0\]\s+scan_in$} $statement -> msb]} {
        set scan_width [expr {$msb + 1}]
        continue
    }
    if {[regexp {^output\s+\[(\d+):0\]\s+scan_out$} $statement -> msb]} {
        set out_width [expr {$msb + 1}]
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        set assigned($target) $source
        continue
    }
    if {[regexp {^(module|endmodule|input|output|inout|wire|reg)\M} $statement]} {
        continue
    }
    if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*)\)$} $statement -> master name body]} {
        continue
    }

    set cell_master($name) $master
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)} $body] {
        dict set pins $pin $net
        if {$pin in $output_pins} {
            set driver($net) [list $name $pin]
        }
    }
    set cell_pins($name) $pins

    if {[string match SDF* $master]} {
        lappend flops $name
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend sequential $name
    }
}

set faults {}

if {$scan_width eq "" || $scan_width != $out_width} {
    puts stderr "scan_trace: scan_in and scan_out ports not found or of different widths"
    exit 1
}
foreach name $sequential {
    lappend faults "$name ($cell_master($name)) is a flip-flop without scan"
}

# ------------------------------------------------------------------------------
# Backward trace
# ------------------------------------------------------------------------------

# Follow a net back to the flip-flop or scan_in port behind it, through
# buffers and inverters. Returns {kind id inversions}, or {fault message}.
proc trace_back {net} {
    global driver assigned cell_master cell_pins
    set inversions 0
    set seen {}
    while 1 {
        if {[dict exists $seen $net]} {
            return [list fault "loop of buffers at net $net"]
        }
        dict set seen $net 1
        if {[regexp {^scan_in\[(\d+)\]$} $net -> bit]} {
            return [list port $bit $inversions]
        }
        if {[info exists assigned($net)]} {
            set net $assigned($net)
            continue
        }
        if {![info exists driver($net)]} {
            return [list fault "net $net has no driver that a chain can pass"]
        }
        lassign $driver($net) name pin
        set master $cell_master($name)
        if {[string match SDF* $master] && $pin in {QN Q}} {
            if {$pin eq "QN"} { incr inversions }
            return [list flop $name $inversions]
        }
        if {[regexp {^(BUF|HB|CKBUF)} $master] && $pin eq "Y"} {
            set net [dict get $cell_pins($name) A]
            continue
        }
        if {[regexp {^(INV|CKINV)} $master] && $pin eq "Y"} {
            incr inversions
            set net [dict get $cell_pins($name) A]
            continue
        }
        return [list fault "net $net is driven by $name ($master)"]
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

array set on_chain {}
set lengths {}
set parities {}
set orders {}

for {set chain 0} {$chain < $scan_width} {incr chain} {
    set net "scan_out\[$chain\]"
    set length 0
    set inversions 0
    set status ""
    set order {}
    while 1 {
        set step [trace_back $net]
        set kind [lindex $step 0]
        if {$kind eq "fault"} {
            set status "chain $chain: [lindex $step 1], $length flip-flops before scan_out\[$chain\]"
            break
        }
        incr inversions [lindex $step 2]
        set order [linsert $order 0 [list [lindex $step 1] [lindex $step 2]]]
        if {$kind eq "port"} {
            if {[lindex $step 1] != $chain} {
                set status "chain $chain: scan_out\[$chain\] is reached from scan_in\[[lindex $step 1]\]"
            }
            break
        }
        set flop [lindex $step 1]
        if {[info exists on_chain($flop)]} {
            set status "chain $chain: $flop is already on chain $on_chain($flop)"
            break
        }
        set on_chain($flop) $chain
        incr length
        if {![dict exists $cell_pins($flop) SI]} {
            set status "chain $chain: $flop has no SI connection"
            break
        }
        set net [dict get $cell_pins($flop) SI]
    }
    if {$status ne ""} {
        lappend faults $status
        set length 0
    }
    lappend lengths $length
    lappend parities [expr {$inversions % 2}]
    lappend orders $order
}

# Spare flip-flops (spare_*) have their clock tied low and must be on no
# chain, every other one on exactly one.
set unchained {}
set spares {}
set chained_spares {}
foreach flop $flops {
    if {[string match spare_* [string trimleft $flop "\\"]]} {
        lappend spares $flop
        if {[info exists on_chain($flop)]} { lappend chained_spares $flop }
    } elseif {![info exists on_chain($flop)]} {
        lappend unchained $flop
    }
}
if {[llength $unchained]} {
    lappend faults "[llength $unchained] scan flip-flops on no chain, first [lindex $unchained 0]"
}
if {[llength $chained_spares]} {
    lappend faults "[llength $chained_spares] spare flip-flops on a chain, first [lindex $chained_spares 0]"
}

# ------------------------------------------------------------------------------
# Report and header
# ------------------------------------------------------------------------------

puts [format "%-6s %7s  %s" chain length inverting]
for {set chain 0} {$chain < $scan_width} {incr chain} {
    puts [format "%-6d %7d  %s" $chain [lindex $lengths $chain] \
        [expr {[lindex $parities $chain] ? "yes" : "no"}]]
}
puts [format "%-6s %7d  of %d scan flip-flops, besides %d spares" total [tcl::mathop::+ {*}$lengths] \
    [expr {[llength $flops] - [llength $spares]}] [llength $spares]]

if {[llength $faults]} {
    foreach fault $faults { puts "SCAN TRACE FAIL $fault" }
    exit 1
}

set handle [open $header_file w]
puts $handle "// Written by scan_trace.tcl from $netlist_file"
puts $handle "localparam int SCAN_CHAINS = $scan_width;"
puts $handle "localparam int SCAN_LENGTH \[SCAN_CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit SCAN_INVERT \[SCAN_CHAINS\] = '{[join $parities {, }]};"
close $handle

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each step of a chain holds the inversions from its element's output to the
# next element's scan input, so the bit that a flip-flop holds is inverted
# from the one shifted in when the steps before it add up to an odd count.
if {$order_file eq ""} {
    exit 0
}
set handle [open $order_file w]
set rule "# [string repeat = 78]"
puts $handle $rule
puts $handle "# [file tail $order_file]  Scan chain order of the [file rootname [file tail $netlist_file]] macro"
puts $handle $rule
puts $handle ""
puts $handle "# Generated by tests/scan/scan_trace.tcl (make views) from [file tail $netlist_file]."
puts $handle "# Position 1 is the flip-flop that scan_in drives. A flip-flop marked"
puts $handle "# inverted holds the complement of the bit shifted in at scan_in."
puts $handle ""
puts $handle [format "%-5s %-8s %-8s %s" chain position inverted flip-flop]
for {set chain 0} {$chain < $scan_width} {incr chain} {
    set inversions 0
    set position 0
    foreach step [lindex $orders $chain] {
        lassign $step element count
        if {$position > 0} {
            puts $handle [format "%-5d %-8d %-8s %s" $chain $position \
                [expr {$inversions % 2 ? "yes" : "no"}] [string trimleft $element "\\"]]
        }
        incr inversions $count
        incr position
    }
}
close $handle
