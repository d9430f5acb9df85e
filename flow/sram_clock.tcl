# ==============================================================================
# sram_clock.tcl  Stream SRAM clocks taken ahead of their drivers
# ==============================================================================

set lead  $::env(DSU_SRAM_CLOCK_LEAD)
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Early arrival at FF, in a session that has both corners
proc early_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_min_rise]
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Nearest tap whose early arrival is at most latest
proc nearest_tap {taps buffer latest} {
    set best ""
    foreach tap $taps {
        if {[$tap getInst] eq $buffer || [early_arrival $tap] > $latest} continue
        set gap [distance [$tap getInst] $buffer]
        if {$best eq "" || $gap < $best_gap} {
            set best $tap
            set best_gap $gap
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Taps of the free-running tree
# ------------------------------------------------------------------------------

# Outputs of the tree's buffers that reach the clock port through buffers
# alone, so that no clock gate lies ahead of them
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set driver $output
    set free 1
    while {1} {
        set net [[[$driver getInst] findITerm A] getNet]
        if {[llength [$net getBTerms]]} break
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set free 0
            break
        }
    }
    if {$free} { lappend taps $output }
}

# ------------------------------------------------------------------------------
# Stream SRAMs
# ------------------------------------------------------------------------------

# The memories' view holds every input 50 ps after the clock at every corner,
# and a flop at FF gives its output about 32 ps after its own. The tree
# clocks each memory like a flop, so a flop beside a memory met hold there by
# about 10 ps and hold repair padded the pin with a delay cell. Each clock pin
# of a stream SRAM is therefore driven from an earlier tap of the tree. The
# result SRAMs keep their place, since st_ready reaches their read inputs,
# which makes them port registers, and their write data ends the packer's
# long paths.
set stage_delay 15
set moved 0
foreach inst [$block getInsts] {
    if {$lead <= 0 || ![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    if {[llength [find_timing_paths -from [all_inputs] -to $inputs -group_path_count 1]]} {
        utl::info FLW 960 "$name keeps its place in the tree: a port reaches its inputs."
        continue
    }

    # Each clock pin has a buffer of its own at the end of the tree. A new
    # buffer beside the nearest tap at least the lead and one buffer's delay
    # (stage_delay) earlier drives it, so that the tap's net takes a short
    # stub only.
    foreach clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock"] {
        set pin_name [get_property $clock_pin lib_pin_name]
        set iterm [$inst findITerm $pin_name]
        set buffer [[net_driver [$iterm getNet]] getInst]
        set buffer_cell [[$buffer getMaster] getName]
        set buffer_input [$buffer findITerm A]

        # A memory clocked through its own clock gate is moved with the gate,
        # behind a buffer of the tree's smallest kind, so that the gate stays
        # in the path.
        set walk $buffer
        while {[string match BUF* [[$walk getMaster] getName]]} {
            set upper [net_driver [[$walk findITerm A] getNet]]
            if {$upper eq ""} break
            set walk [$upper getInst]
        }
        if {[string match ICG* [[$walk getMaster] getName]]} {
            set buffer $walk
            set buffer_input [$buffer findITerm CLK]
            set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
        }
        set latest [expr {[early_arrival $buffer_input] - $lead - $stage_delay}]
        set best [nearest_tap $taps $buffer $latest]
        if {$best eq ""} {
            utl::warn FLW 961 "$name/$pin_name has no tap $lead ps ahead of its own."
            continue
        }

        set before [early_arrival $iterm]
        $buffer_input disconnect
        $buffer_input connect [$best getNet]
        lassign [[$best getInst] getLocation] x y
        insert_buffer -buffer_cell $buffer_cell \
            -load_pins [get_pins [$buffer getName]/[[$buffer_input getMTerm] getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_sram -net_name clknet_sram
        estimate_parasitics -placement
        set inserted [[net_driver [$buffer_input getNet]] getInst]

        # The new buffer and its wire can take back part of the lead. The
        # buffer then moves to a tap earlier by the shortfall.
        for {set attempt 1} {$attempt < 4} {incr attempt} {
            set shortfall [expr {$lead - ($before - [early_arrival $iterm])}]
            if {$shortfall <= 0} break
            set latest [expr {$latest - $shortfall - 2}]
            set earlier [nearest_tap $taps $buffer $latest]
            if {$earlier eq ""} break
            set best $earlier
            [$inserted findITerm A] disconnect
            [$inserted findITerm A] connect [$best getNet]
            lassign [[$best getInst] getLocation] x y
            $inserted setLocation $x $y
            estimate_parasitics -placement
        }
        utl::info FLW 962 [format "%s/%s from %s, %.1f um away, clocked %.1f ps earlier at FF." \
            $name $pin_name [[$best getNet] getName] [ord::dbu_to_microns [distance [$best getInst] $buffer]] \
            [expr {$before - [early_arrival $iterm]}]]
        incr moved
    }
}
utl::info FLW 963 "$moved SRAM clock pins taken ahead of the tree's leaves."
