# ==============================================================================
# clock_arrivals.tcl  Clock arrivals at the flip-flops, one corner
# ==============================================================================

# Reads the final netlist with one corner's views and parasitics and the
# functional constraints, and gives the mean, the spread and the skew of the
# flip-flops' clock arrivals, each taken midway between its early and late
# arrival, as sign-off takes its mean. The spare flip-flops are left out.
# Sign-off's clocks check gives the port registers' distance from the mean.

foreach name {CLOCK_NETLIST CLOCK_SPEF CLOCK_CORNER DSU_PERIOD_PS} {
    if {![info exists ::env($name)]} {
        puts "clock_arrivals: FAIL, $name is not given"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS FF}} {
    puts "clock_arrivals: FAIL, corner $corner is not SS or FF"
    exit 1
}
foreach name {CLOCK_NETLIST CLOCK_SPEF} {
    if {![file readable $::env($name)]} {
        puts "clock_arrivals: FAIL, $::env($name) can't be read"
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
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $::env(CLOCK_NETLIST)
link_design dsu

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc midway {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}

set arrivals {}
set unclocked 0
foreach cell [all_registers -edge_triggered] {
    set name [get_full_name $cell]
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match spare_* $name] || ![string match *DFF* $master] && ![string match SDF* $master]} {
        continue
    }
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    set arrival [midway $pin]
    if {$arrival eq ""} {
        incr unclocked
        continue
    }
    dict set arrivals $name $arrival
}
if {[dict size $arrivals] == 0 || $unclocked > 0} {
    puts "clock_arrivals: FAIL, [dict size $arrivals] flip-flops with an arrival, $unclocked without"
    exit 1
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set low  [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]

puts [format "clock arrivals at %s, %s, functional mode at %s ps" $corner $::env(CLOCK_NETLIST) $::env(DSU_PERIOD_PS)]
puts [format "flip-flops       %d" [llength $values]]
puts [format "mean arrival     %.1f ps" $mean]
puts [format "spread           %.1f to %.1f ps" $low $high]
puts [format "skew             %.1f ps" [expr {$high - $low}]]
puts "clock_arrivals: done"
