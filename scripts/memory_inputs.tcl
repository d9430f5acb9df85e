# ==============================================================================
# memory_inputs.tcl  Hold cells and slack at the SRAM inputs
# ==============================================================================

foreach name {MEMORY_NETLIST MEMORY_SPEF MEMORY_CORNER DSU_PERIOD_PS} {
    if {![info exists ::env($name)]} {
        puts "memory_inputs: FAIL, $name is not given"
        exit 1
    }
}
set corner $::env(MEMORY_CORNER)
if {$corner ni {SS FF}} {
    puts "memory_inputs: FAIL, corner $corner is not SS or FF"
    exit 1
}
foreach name {MEMORY_NETLIST MEMORY_SPEF} {
    if {![file readable $::env($name)]} {
        puts "memory_inputs: FAIL, $::env($name) can't be read"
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

read_verilog $::env(MEMORY_NETLIST)
link_design dsu

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MEMORY_SPEF)

# ------------------------------------------------------------------------------
# Paths into each memory
# ------------------------------------------------------------------------------

# A hold cell is one that hold repair added (instance name hold*). Each input
# pin's worst path of the kind asked for is followed from its start.
proc hold_cells_on {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match hold* [get_full_name $cell]]} {
            lappend cells [get_full_name $cell]
        }
    }
    return $cells
}

set kind [expr {$corner eq "SS" ? "max" : "min"}]
set memories [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $memories] == 0} {
    puts "memory_inputs: FAIL, no memory in $::env(MEMORY_NETLIST)"
    exit 1
}

puts [format "memory inputs at %s, %s paths, %s" $corner $kind $::env(MEMORY_NETLIST)]
puts [format "%-26s %6s %10s %10s  %s" memory inputs "with cells" "worst ps" "worst input and its hold cells"]
foreach memory $memories {
    set name [get_full_name $memory]
    set inputs 0
    set padded 0
    set worst ""
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1]
        if {[llength $paths] == 0} continue
        incr inputs
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set cells [hold_cells_on $path]
        if {[llength $cells]} { incr padded }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_text "[get_property $pin lib_pin_name] [join $cells ,]"
        }
    }
    if {$inputs == 0} {
        puts "memory_inputs: FAIL, no timed input at $name"
        exit 1
    }
    puts [format "%-26s %6d %10d %10.1f  %s" $name $inputs $padded $worst $worst_text]
}

# Write data of the result SRAMs, the pins that the packer's long paths reach
set data [get_pins -of_objects [get_cells u_rbuf.*] -filter "lib_pin_name =~ wdata_in*"]
set path [lindex [find_timing_paths -path_delay $kind -to $data -group_path_count 1] 0]
set cells [hold_cells_on $path]
puts [format "result write data %s %.1f ps at %s, from %s, hold cells on it: %s" $kind \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [expr {[llength $cells] ? [join $cells " "] : "none"}]]
puts "memory_inputs: done"
