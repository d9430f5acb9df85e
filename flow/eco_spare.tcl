# ==============================================================================
# eco_spare.tcl  Metal-only ECO: overflow sign on spare cells
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set report [open $::env(REPORTS_DIR)/7_spare.txt w]

proc note {text} {
    global report
    puts "ECO: $text"
    puts $report $text
    flush $report
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
note "layout      $::env(ECO_SOURCE)"

set ::clock_tree_built 1
source $::env(DSU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 990 "No cell $name in the layout."
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 991 "Cell [$inst getName] drives no net."
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 992 "Net [$net getName] has no driving cell."
}

proc input_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# The sign of a result is chosen between the plus and the minus code of the
# configuration by one OAI22 a bit, Y = !((A1 | A2) & (B1 | B2)), whose A2 and
# B2 take the inverted outputs of the code registers. The select pin paired
# with the plus code carries the old rule's "minus and not zero", and the one
# paired with the minus code its complement.
set select_minus {}
set select_plus  {}
set sign_gates   {}
for {set bit 0} {$bit < 4} {incr bit} {
    set plus_net  [output_net [inst_named "u_seq.word_plus_code\[$bit\]\$_DFFE_PP_"]]
    set minus_net [output_net [inst_named "u_seq.word_minus_code\[$bit\]\$_DFFE_PP_"]]
    set found 0
    foreach iterm [$minus_net getITerms] {
        set gate [$iterm getInst]
        if {![string match OAI22x* [master_of $gate]]} continue
        set pins [dict create]
        foreach pin [input_pins $gate] {
            dict set pins [[$pin getMTerm] getName] $pin
        }
        if {[[dict get $pins A2] getNet] ne $plus_net || [[dict get $pins B2] getNet] ne $minus_net} continue
        lappend select_minus [dict get $pins A1]
        lappend select_plus  [dict get $pins B1]
        lappend sign_gates $gate
        incr found
    }
    if {$found != 1} {
        utl::error FLW 993 "Sign bit $bit has $found select gates, not one."
    }
}
set minus_nets [lsort -unique [lmap pin $select_minus { [$pin getNet] getName }]]
set plus_nets  [lsort -unique [lmap pin $select_plus  { [$pin getNet] getName }]]
if {[llength $minus_nets] != 1 || [llength $plus_nets] != 1} {
    utl::error FLW 994 "The sign gates share no select nets: $minus_nets, $plus_nets."
}
set old_minus [$block findNet $minus_nets]
set old_plus  [$block findNet $plus_nets]

# The old select is the AND of the result's true sign (the adder's sign,
# turned by the end-around carry) and "not zero". Its sign input is the one
# whose driver reads the word_minus register.
set select_gate [driver_of $old_minus]
if {![string match AND2x* [master_of $select_gate]]} {
    utl::error FLW 995 "The old select comes from [master_of $select_gate], not an AND2."
}
set word_minus [output_net [inst_named {u_seq.word_minus$_DFFE_PP_}]]
set true_minus ""
foreach pin [input_pins $select_gate] {
    set source [driver_of [$pin getNet]]
    foreach source_pin [input_pins $source] {
        if {[$source_pin getNet] eq $word_minus} {
            set true_minus [$pin getNet]
        }
    }
}
if {$true_minus eq ""} {
    utl::error FLW 996 "No input of [$select_gate getName] comes from word_minus."
}

# The overflow is the term that the condition code's low bit ORs with the old
# select (code 3 on overflow, 1 for a minus result), and that also enables
# ovf_exc with the mask.
set overflow ""
foreach iterm [$old_minus getITerms] {
    set gate [$iterm getInst]
    if {![string match OA21x* [master_of $gate]] || [[$iterm getMTerm] getName] ni {A1 A2}} continue
    set partner [expr {[[$iterm getMTerm] getName] eq "A1" ? "A2" : "A1"}]
    set overflow [[$gate findITerm $partner] getNet]
}
set mask_ovf [output_net [inst_named {u_seq.word_mask_ovf$_DFFE_PP_}]]
set exception_gate ""
if {$overflow ne ""} {
    foreach iterm [$overflow getITerms] {
        set gate [$iterm getInst]
        if {[$iterm isInputSignal] && [lsearch [lmap pin [input_pins $gate] { $pin getNet }] $mask_ovf] >= 0} {
            set exception_gate $gate
        }
    }
}
if {$overflow eq "" || $exception_gate eq ""} {
    utl::error FLW 997 "The overflow term of the condition code was not found."
}

note "old select  [$old_minus getName] (minus and not zero), [$old_plus getName] (its complement), from [$select_gate getName]"
note "sign gates  [lmap gate $sign_gates { $gate getName }]"
note "true sign   [$true_minus getName], from [[driver_of $true_minus] getName]"
note "overflow    [$overflow getName], from [[driver_of $overflow] getName], read by [$exception_gate getName] with mask_ovf"

# ------------------------------------------------------------------------------
# Timing of the changed paths
# ------------------------------------------------------------------------------

# The make rule names sign-off's extraction where sign-off read this same
# routed DEF, else the flow's own.
foreach corner {slow fast} key {SLOW FAST} {
    set spef $::env(ECO_SPEF_$key)
    if {![file readable $spef]} {
        utl::error FLW 998 "Parasitics $spef of the $corner corner can't be read."
    }
    read_spef -corner $corner $spef
}
note "parasitics  $::env(ECO_SPEF_SOURCE): $::env(ECO_SPEF_SLOW), $::env(ECO_SPEF_FAST)"

proc slack_through {pins corner kind} {
    set worst 1e30
    foreach pin $pins {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner]
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc report_changed {label pins} {
    note [format "%-11s changed paths: setup SS %6.1f ps, hold SS %6.1f ps, hold FF %6.1f ps; design setup SS %6.1f ps, hold FF %6.1f ps" \
        $label [slack_through $pins slow max] [slack_through $pins slow min] [slack_through $pins fast min] \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

set watched [concat [lmap pin $select_minus { pin_name $pin }] [lmap pin $select_plus { pin_name $pin }]]
report_changed before $watched

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# A spare is free while every input sits on its own tie net and its output is
# open. The free spare of the kind that lies nearest to the pins that it will
# join is taken, from whichever group holds it.
proc is_free {spare} {
    set tie_net "[$spare getName]_low"
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie_net)} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc take_spare {kind pins} {
    set best ""
    set best_length 1e30
    foreach spare [[ord::get_db_block] getInsts] {
        if {![string match "spare_*_${kind}_*" [$spare getName]]
            || [string match *_tie [$spare getName]] || ![is_free $spare]} continue
        lassign [centre_of $spare] x y
        set length 0
        foreach pin $pins {
            lassign [centre_of [$pin getInst]] px py
            set length [expr {$length + abs($px - $x) + abs($py - $y)}]
        }
        if {$length < $best_length} {
            set best $spare
            set best_length $length
        }
    }
    if {$best eq ""} {
        utl::error FLW 999 "No free $kind spare is left."
    }
    note [format "spare       %s, %.1f um to its %d pins" [$best getName] [ord::dbu_to_microns $best_length] [llength $pins]]
    return $best
}

# The drivers of the three inputs and the select pins that each gate will
# drive decide its spare.
set sources [lmap net [list $true_minus $overflow $old_minus] {
    lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0
}]
set minus_spare [take_spare ao32x1 [concat $sources $select_minus]]
set plus_spare  [take_spare aoi21x1 [concat $sources $select_plus]]

# ------------------------------------------------------------------------------
# Net edits
# ------------------------------------------------------------------------------

# The new rule selects the minus code on "minus and not zero, or minus and
# overflow". The overflow comes late, so each select takes one gate from it:
# an AO32 gives the minus select, and an AOI21 beside it the plus select.
global_route -start_incremental

# Spares and ties are dont_touch, which bars edits of their pins, so the
# mark is lifted for the edit and set again after it.
set tie_nets {}
foreach spare [list $minus_spare $plus_spare] {
    set tie_net [$block findNet "[$spare getName]_low"]
    $spare setDoNotTouch 0
    [driver_of $tie_net] setDoNotTouch 0
    foreach iterm [input_pins $spare] {
        $iterm disconnect
    }
    lappend tie_nets $tie_net
}

set new_plus  [odb::dbNet_create $block eco_sign_plus]
set new_minus [odb::dbNet_create $block eco_sign_minus]
$new_plus  setSigType SIGNAL
$new_minus setSigType SIGNAL

[$minus_spare findITerm A1] connect $overflow
[$minus_spare findITerm A2] connect $true_minus
[$minus_spare findITerm A3] connect $true_minus
[$minus_spare findITerm B1] connect $old_minus
[$minus_spare findITerm B2] connect $old_minus
[$minus_spare findITerm Y]  connect $new_minus
[$plus_spare findITerm A1]  connect $overflow
[$plus_spare findITerm A2]  connect $true_minus
[$plus_spare findITerm B]   connect $old_minus
[$plus_spare findITerm Y]   connect $new_plus

foreach pin $select_minus {
    $pin disconnect
    $pin connect $new_minus
}
foreach pin $select_plus {
    $pin disconnect
    $pin connect $new_plus
}

note "edit        [$minus_spare getName] ([master_of $minus_spare]): A1 [$overflow getName], A2 and A3 [$true_minus getName], B1 and B2 [$old_minus getName], Y eco_sign_minus"
note "edit        [$plus_spare getName] ([master_of $plus_spare]): A1 [$overflow getName], A2 [$true_minus getName], B [$old_minus getName], Y eco_sign_plus"
note "edit        [llength $select_minus] select pins from [$old_minus getName] to eco_sign_minus: [lmap pin $select_minus { pin_name $pin }]"
note "edit        [llength $select_plus] select pins from [$old_plus getName] to eco_sign_plus: [lmap pin $select_plus { pin_name $pin }]"

# A taken spare's tie cell stays in its place and drives its own net, which
# no pin reads now. The net's wires go with the edit.
foreach tie_net $tie_nets {
    [driver_of $tie_net] setDoNotTouch 1
    note "tie         [[driver_of $tie_net] getName] left driving [$tie_net getName], which no pin reads"
}
foreach spare [list $minus_spare $plus_spare] {
    $spare setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set touched [concat [list $true_minus $overflow $old_minus $old_plus $new_plus $new_minus] $tie_nets]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "reroute     [llength $touched] nets: [lmap net $touched { $net getName }]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_spare_drc.rpt -verbose 1
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------------------------
# Timing after the edit
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set watched [concat [lmap pin $select_minus { pin_name $pin }] [lmap pin $select_plus { pin_name $pin }]]
report_changed after $watched
foreach pin $select_minus {
    report_checks -through [get_pins [pin_name $pin]] -corner slow -digits 1 -fields {cap slew} > $::env(REPORTS_DIR)/7_spare_path_[[$pin getInst] getName].txt
}

# ------------------------------------------------------------------------------
# Threshold voltage of the changed paths
# ------------------------------------------------------------------------------

# A base-layer change that keeps every cell and wire: each cell on the worst
# changed paths takes its SLVT twin. It is timed here and not written.
set swapped {}
for {set round 0} {$round < 20} {incr round} {
    set changed 0
    foreach pin $watched {
        foreach path [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow] {
            if {[get_property $path slack] >= 0} continue
            foreach point [get_property $path points] {
                set cell [get_property [get_property $point pin] instance]
                if {$cell eq ""} continue
                set inst [$block findInst [get_full_name $cell]]
                if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
                set name [master_of $inst]
                if {![regexp {_ASAP7_75t_[RL]$} $name]} continue
                set twin [$db findMaster [regsub {_[RL]$} $name "_SL"]]
                if {$twin eq "NULL" || [regexp {^(SDF|DFF|ICG|HB)} $name]} continue
                $inst setDoNotTouch 0
                $inst swapMaster $twin
                dict set swapped [$inst getName] $name
                incr changed
            }
        }
    }
    if {!$changed} break
}
note [format "what-if     %d cells of the changed paths in SLVT: setup SS %6.1f ps on the changed paths, %6.1f ps in the design" \
    [dict size $swapped] [slack_through $watched slow max] [worst_slack -max -corner slow]]
note "what-if     [dict keys $swapped]"
close $report
