# ==============================================================================
# mac_loop_slack.tcl  Setup slack of the MAC accumulation loop
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {MAC_NETLIST MAC_SPEF MAC_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "mac_loop_slack: FAIL, $name is not given or can't be read"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Slow corner, every threshold in use, the memories' typical view last
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $::env(MAC_NETLIST)
link_design dsu

# The port budgets count from the built tree's mean arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(MAC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MAC_SPEF)

# ------------------------------------------------------------------------------
# Loop registers
# ------------------------------------------------------------------------------

# The accumulator's flops keep their RTL name, u_mac.acc_q[N], with the
# suffix that synthesis gives a flop with an enable.
set accumulator [get_cells -quiet {u_mac.acc_q[*}]
if {![llength $accumulator]} {
    puts "mac_loop_slack: FAIL, no register u_mac.acc_q in $::env(MAC_NETLIST)"
    exit 1
}
set launch  [get_pins -of_objects $accumulator -filter "direction == input && is_clock"]
set capture [get_pins -of_objects $accumulator -filter "name == D"]
if {![llength $launch] || ![llength $capture]} {
    puts "mac_loop_slack: FAIL, the accumulator's clock or data pins are missing"
    exit 1
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set paths [find_timing_paths -from $launch -to $capture -path_delay max \
               -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    puts "mac_loop_slack: FAIL, no path from u_mac.acc_q back to u_mac.acc_q"
    exit 1
}

set worst [lindex $paths 0]
set slack [get_property $worst slack]
set endpoints [llength $paths]

# Every driver along these paths must carry extracted parasitics. Unread
# inputs and unloaded full adder outputs have none, and are not on them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts $annotation
    puts "mac_loop_slack: FAIL, the parasitic annotation report can't be read"
    exit 1
}
set bare {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} { dict set bare $pin 1 }
}
set unannotated {}
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[dict exists $bare $pin] && $pin ni $unannotated} { lappend unannotated $pin }
    }
}

puts ""
puts "MAC accumulation loop, func mode, slow corner, extracted parasitics"
puts [format "%-28s %s" netlist $::env(MAC_NETLIST)]
puts [format "%-28s %s" parasitics $::env(MAC_SPEF)]
puts [format "%-28s %s" constraints $::env(MAC_SDC)]
puts [format "%-28s %d" "accumulator flops" [llength $accumulator]]
puts [format "%-28s %d" "endpoints reached" $endpoints]
puts [format "%-28s %d" "drivers without parasitics" [llength $unannotated]]
puts [format "%-28s %s" "worst path" \
    "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"]
puts [format "%-28s %.1f ps" "worst setup slack" $slack]
puts ""
report_checks -from $launch -to $capture -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $unannotated]} {
    puts "mac_loop_slack: FAIL, [llength $unannotated] drivers on the loop lack parasitics: [lrange $unannotated 0 4]"
    exit 1
}
if {$slack < 0} {
    puts [format "mac_loop_slack: FAIL, the loop misses setup by %.1f ps" [expr {-$slack}]]
    exit 1
}
puts [format "mac_loop_slack: pass, worst setup slack %.1f ps over %d endpoints" $slack $endpoints]
