# ==============================================================================
# sram_clock.tcl  Stream SRAM clocks taken ahead of their drivers
# ==============================================================================

set lead  $::env(DSU_SRAM_CLOCK_LEAD)
set block [ord::get_db_block]

# DSU_SRAM_CLOCK_TAP: with tap, each new buffer stands beside its tap and
# drives the wire to the memory's gate. With split, it stands on the way from
# the tap's driver to the gate, so that the two drive the wire in two parts,
# and a pin that gains less than the lead stops the flow.
set tap_mode [expr {[info exists ::env(DSU_SRAM_CLOCK_TAP)] ? $::env(DSU_SRAM_CLOCK_TAP) : "tap"}]
if {$tap_mode ni {tap split}} {
    utl::error FLW 964 "DSU_SRAM_CLOCK_TAP is tap or split, not $tap_mode."
}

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

# Place a share of the way from a tap's driver to a buffer
proc split_place {tap buffer share} {
    lassign [[$tap getInst] getLocation] tap_x tap_y
    lassign [$buffer getLocation] x y
    list [expr {round($tap_x + $share * ($x - $tap_x))}] [expr {round($tap_y + $share * ($y - $tap_y))}]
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
        if {$tap_mode eq "split"} {
            lassign [split_place $best $buffer 0.5] x y
        }
        insert_buffer -buffer_cell $buffer_cell \
            -load_pins [get_pins [$buffer getName]/[[$buffer_input getMTerm] getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_sram -net_name clknet_sram
        estimate_parasitics -placement
        set inserted [[net_driver [$buffer_input getNet]] getInst]

        # Split halfway, the wire's delay is half that of one driver's. Where
        # the pin still gains less than the lead, the buffer is tried a third
        # and two thirds of the way, and stays where the pin gains most.
        if {$tap_mode eq "split"} {
            set best_share 0.5
            set best_advance [expr {$before - [early_arrival $iterm]}]
            foreach share {0.33 0.67} {
                if {$best_advance >= $lead} break
                $inserted setLocation {*}[split_place $best $buffer $share]
                estimate_parasitics -placement
                set advance [expr {$before - [early_arrival $iterm]}]
                if {$advance > $best_advance} {
                    set best_share $share
                    set best_advance $advance
                }
            }
            $inserted setLocation {*}[split_place $best $buffer $best_share]
            estimate_parasitics -placement

            # A pin still short of the lead takes the tree's stronger kinds
            # in turn, a cell of higher leakage for that pin alone.
            foreach stronger [lrange $::env(CTS_BUF_LIST) 1 end] {
                if {$best_advance >= $lead} break
                $inserted swapMaster [[ord::get_db] findMaster $stronger]
                estimate_parasitics -placement
                set best_advance [expr {$before - [early_arrival $iterm]}]
            }

            # A pin still short takes the nearest tap that is earlier by the
            # shortfall, halfway to its gate, up to three times. On release
            # 1.6's floorplan a stream pair's tap can be a leaf of the tree
            # (the 1 GHz grade's run record).
            set earliest $latest
            for {set attempt 1} {$attempt < 4 && $best_advance < $lead} {incr attempt} {
                set earliest [expr {$earliest - ($lead - $best_advance) - 2}]
                set earlier [nearest_tap $taps $buffer $earliest]
                if {$earlier eq ""} break
                set best $earlier
                [$inserted findITerm A] disconnect
                [$inserted findITerm A] connect [$best getNet]
                set best_share 0.5
                $inserted setLocation {*}[split_place $best $buffer $best_share]
                estimate_parasitics -placement
                set best_advance [expr {$before - [early_arrival $iterm]}]
            }
            utl::info FLW 966 [format "%s/%s from %s, %.1f um away, split at %.0f %% by a %s, clocked %.1f ps earlier at FF." \
                $name $pin_name [[$best getNet] getName] [ord::dbu_to_microns [distance [$best getInst] $buffer]] \
                [expr {100 * $best_share}] [[$inserted getMaster] getName] $best_advance]
            if {$best_advance < $lead} {
                utl::error FLW 967 [format "%s/%s is clocked only %.1f ps earlier, under the lead of %s ps." \
                    $name $pin_name $best_advance $lead]
            }
            incr moved
            continue
        }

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
