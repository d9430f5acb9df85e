# ==============================================================================
# power_idle.tcl  Power of the routed netlist from simulated activity
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {IDLE_NETLIST IDLE_SPEF IDLE_SDC IDLE_VCD} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "power_idle: FAIL, $name is not given or can't be read"
        exit 1
    }
}
foreach name {IDLE_SCOPE IDLE_OUT DSU_PERIOD_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_idle: FAIL, $name is not given"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Slow corner, every threshold, the SRAM's typical-only view
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $::env(IDLE_NETLIST)
link_design dsu

set ::clock_tree_built 1
read_sdc $::env(IDLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IDLE_SPEF)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)

# Pins on a free-running clock net take the clock's own activity, which the
# simulation agrees with. They are counted apart from the pins that the
# activity file annotates.
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
set pins 0
dict for {origin count} $origins { incr pins $count }
set annotated 0
foreach origin {vcd user} {
    if {[dict exists $origins $origin]} { incr annotated [dict get $origins $origin] }
}
set annotated_pct [expr {100.0 * $annotated / max($pins, 1)}]

puts "activity"
dict for {origin count} $origins {
    puts [format "  %-12s %8d pins" $origin $count]
}
puts [format "  annotated    %8d of %d pins, %.1f %%" $annotated $pins $annotated_pct]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power

file mkdir $::env(IDLE_OUT)
set table [open $::env(IDLE_OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# Groups in the timer's order: total, sequential, combinational, clock, macro
set groups [sta::design_power [sta::cmd_scene]]
set milliwatts {}
foreach index {3 0 1 2 15 7 11 19} {
    lappend milliwatts [expr {1e3 * [lindex $groups $index]}]
}
set keys {power_mw internal_power_mw switching_power_mw leakage_power_mw
          clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw}
set figures [open $::env(IDLE_OUT)/figures.json w]
puts $figures "\{"
foreach key $keys value $milliwatts {
    puts $figures "  \"$key\": $value,"
}
puts $figures "  \"period_ps\": $::env(DSU_PERIOD_PS),"
puts $figures "  \"annotated_pct\": $annotated_pct,"
puts $figures "  \"fixed_macro_included\": false"
puts $figures "\}"
close $figures

if {$annotated_pct < 95.0} {
    puts [format "power_idle: FAIL, the activity annotates %.1f %% of the pins, under 95 %%" $annotated_pct]
    exit 1
}
puts [format "power_idle: done, %.3f mW at %s ps" [lindex $milliwatts 0] $::env(DSU_PERIOD_PS)]
