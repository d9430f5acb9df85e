# ==============================================================================
# path_classes.tcl  Worst setup slack of each class of functional paths
# ==============================================================================

# Reads a saved layout database (CLASS_ODB) at the slow corner with the
# functional constraints at the period DSU_PERIOD_PS, with parasitics that
# match the stage: estimated from the placement or from global routing, or
# read from a SPEF (CLASS_SPEF) once routed. Each class is a set of start
# and end points from the specification's units, and its worst path is
# printed with its slack. The worst paths that no class names are listed
# last, so that a class that is missing shows there. The report fails if a
# class names nothing or no path can be timed.

foreach name {CLASS_ODB CLASS_STAGE DSU_PERIOD_PS} {
    if {![info exists ::env($name)]} {
        puts "path_classes: FAIL, $name is not given"
        exit 1
    }
}

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CLASS_ODB)

set tree [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree} {
    set_propagated_clock [all_clocks]
}
switch $::env(CLASS_STAGE) {
    placed  { estimate_parasitics -placement }
    grt     { estimate_parasitics -global_routing }
    routed  { read_spef $::env(CLASS_SPEF) }
    default { puts "path_classes: FAIL, unknown stage $::env(CLASS_STAGE)"; exit 1 }
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

proc flops {pattern} {
    return [get_cells -quiet -filter "is_sequential" $pattern]
}
proc sram_pins {unit direction} {
    return [get_pins -quiet -filter "direction == $direction" $unit.u_sram_*.u_sram/*]
}

set srams_stream [get_cells -quiet {u_abuf.u_sram_*.u_sram u_bbuf.u_sram_*.u_sram}]
set srams_result [get_cells -quiet {u_rbuf.u_sram_*.u_sram}]
set sram_inputs  [concat [sram_pins u_abuf input] [sram_pins u_bbuf input] [sram_pins u_rbuf input]]

# name, -from list, -to list (empty for any)
set classes [list \
    [list "cpl_ready into the sequencer"        [get_ports cpl_ready] [flops u_seq.*]] \
    [list "desc_* into the sequencer"           [get_ports {desc_valid desc_data[*]}] {}] \
    [list "st_ready into the result buffer"     [get_ports st_ready] {}] \
    [list "rst_n into the registers"            [get_ports rst_n] {}] \
    [list "operand returns into the operand unit" [get_ports {opa_valid opa_data[*] opb_valid opb_data[*]}] {}] \
    [list "registers to output ports"           {} [all_outputs]] \
    [list "sequencer capture to queue"          [flops u_seq.capture*] [flops {u_seq.queue* u_seq.queue_count*}]] \
    [list "sequencer, other"                    [flops u_seq.*] [flops u_seq.*]] \
    [list "MAC accumulation loop"               [flops u_mac.acc_q*] [flops u_mac.acc_q*]] \
    [list "MAC, other"                          [flops u_mac.*] [flops u_mac.*]] \
    [list "adder word carry"                    {} [flops u_add.out_*]] \
    [list "register file read ports"            [flops u_rf.*] {}] \
    [list "stream SRAM outputs into alignment"  $srams_stream [flops {u_align_a.* u_align_b.*}]] \
    [list "into SRAM address and enables"       {} $sram_inputs] \
    [list "into result SRAM write enables"      {} [get_pins -quiet u_rbuf.u_sram_*.u_sram/wen_in]] \
    [list "result SRAM outputs"                 $srams_result {}] \
    [list "edit unit"                           {} [flops u_edit.*]] \
    [list "pack unit"                           {} [flops u_pack.*]] \
]

proc worst {from to} {
    set args [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $from]} { lappend args -from $from }
    if {[llength $to]}   { lappend args -to $to }
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    return [list [get_property $path slack] \
                 [get_full_name [get_property $path startpoint]] \
                 [get_full_name [get_property $path endpoint]]]
}

set status 0
puts [format "path classes, %s, slow corner, functional mode at %s ps" $::env(CLASS_STAGE) $::env(DSU_PERIOD_PS)]
puts [format "%-40s %9s  %s" class "slack ps" "worst path"]
foreach class $classes {
    lassign $class name from to
    if {([llength $from] == 0 && [llength $to] == 0)} {
        puts [format "%-40s %9s  %s" $name FAIL "names nothing"]
        set status 1
        continue
    }
    set result [worst $from $to]
    if {![llength $result]} {
        puts [format "%-40s %9s  %s" $name FAIL "no timed path"]
        set status 1
        continue
    }
    lassign $result slack start end
    puts [format "%-40s %9.1f  %s -> %s" $name $slack $start $end]
}

puts ""
puts "worst endpoints of the design"
report_checks -path_delay max -group_path_count 30 -format end
report_worst_slack -max
report_tns

if {$status} {
    puts "path_classes: FAIL"
    exit 1
}
puts "path_classes: done"
