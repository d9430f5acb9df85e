# ==============================================================================
# check_floorplan.tcl  Floorplan, pin, macro and scan targets of a layout
# ==============================================================================

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set results {}
set failed 0

proc record {name pass figure limit} {
    global results failed
    lappend results [list $name [expr {$pass ? "pass" : "FAIL"}] $figure $limit]
    if {!$pass} { incr failed }
}

proc um {dbu} { ord::dbu_to_microns $dbu }

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Settings of the flow, from its make files, a later file's over an earlier
set settings {}
foreach path $::env(CHECK_CONFIG) {
    set config [open $path]
    foreach line [split [string map {"\\\n" " "} [read $config]] "\n"] {
        if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
foreach name {DSU_KEEPOUT DSU_RF_DENSITY DSU_SPARE_CELLS DSU_SPARE_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER ASAP7_USE_VT
              MACRO_ROWS_HALO_X} {
    if {![dict exists $settings $name]} {
        error "$::env(CHECK_CONFIG) sets no $name"
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Fill and decap cells count nowhere, as at sign-off.
set std_cells {}
set macros {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend std_cells $inst
    }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set ratio [expr {$die_width / $die_height}]
record outline_ratio [expr {$ratio >= 1.5 && $ratio <= 1.7}] \
    [format "%.1f x %.1f um, %.3f:1" $die_width $die_height $ratio] "1.5 to 1.7, wide side horizontal"

set cell_area 0.0
foreach inst [concat $std_cells $macros] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
# The window of the routed utilization, DSU_UTILIZATION where a layout
# sets it, else the specification's 50 % within two points
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign [expr {[dict exists $settings DSU_UTILIZATION] ? [dict get $settings DSU_UTILIZATION] : {48 52}}] low_use high_use
if {$stage eq "routed"} {
    record utilization [expr {$utilization >= $low_use && $utilization <= $high_use}] [format "%.1f %%" $utilization] \
        "$low_use to $high_use %"
} else {
    record utilization [expr {$utilization <= $high_use}] [format "%.1f %%" $utilization] "at most $high_use % before routing"
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set side [ord::microns_to_dbu [dict get $settings DSU_KEEPOUT]]
set keep_x1 [expr {[$die xMax] - $side}]
set keep_y1 [expr {[$die yMax] - $side}]
set keep_x2 [$die xMax]
set keep_y2 [$die yMax]
set keep_label [format "(%.3f, %.3f) to the north-east corner" [um $keep_x1] [um $keep_y1]]

set inside {}
foreach inst [concat $std_cells $macros] {
    if {[overlaps [$inst getBBox] $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
        lappend inside [$inst getName]
    }
}
record keepout_cells [expr {![llength $inside]}] "[llength $inside] cells" "none in $keep_label"

set rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_x1 $keep_y1 $keep_x2 $keep_y2]} { incr rows }
}
record keepout_rows [expr {$rows == 0}] "$rows rows" "none"

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
        set covered 1
    }
}
record keepout_blockage $covered [expr {$covered ? "covered" : "open"}] "placement blockage over it"

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
# The flow's finish step removes routing obstructions once the routes are
# made, so a routed layout is held to its wires alone.
set obstructed [lsort -unique $obstructed]
if {$stage eq "routed"} {
    record keepout_obstructions 1 "removed at finish" "M1 M2 M3 before routing"
} else {
    record keepout_obstructions [expr {[llength [lsearch -all -inline -regexp $obstructed {^M[123]$}]] == 3}] \
        [join $obstructed " "] "M1 M2 M3"
}

# Supply wires below M4
set low_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getRoutingLevel] < 4 &&
                [overlaps $wire $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
                incr low_wires
            }
        }
    }
}

# Signal wires below M4, from the DEF's routes
set def [open $::env(CHECK_DEF)]
set in_nets 0
set signal_layers {}
set layer ""
set last {}
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} { break }
    if {!$in_nets} continue
    if {[regexp {(?:ROUTED|NEW) (M\d+)} $line -> layer]} {
        dict incr signal_layers $layer
        set last {}
    }
    foreach {-> x y} [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $line] {
        set point [list [expr {$x eq "*" ? [lindex $last 0] : $x}] [expr {$y eq "*" ? [lindex $last 1] : $y}]]
        if {[llength $last] && [regexp {^M([123])$} $layer]} {
            lassign $last ax ay
            lassign $point bx by
            if {min($ax, $bx) < $keep_x2 && max($ax, $bx) > $keep_x1 && min($ay, $by) < $keep_y2 && max($ay, $by) > $keep_y1} {
                incr low_wires
            }
        }
        set last $point
    }
}
close $def
record keepout_wires [expr {$low_wires == 0}] "$low_wires wires" "none below M4"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set sides {
    west  {desc_* cpl_* clk rst_n}
    north {opa_* opb_* st_*}
    south {scan_*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $edge }
        }
    }
    set box [$bterm getBBox]
    switch -- $wanted {
        west    { set ok [expr {[$box xMin] == [$die xMin]}] }
        north   { set ok [expr {[$box yMax] == [$die yMax]}] }
        south   { set ok [expr {[$box yMin] == [$die yMin]}] }
        default { set ok 0 }
    }
    if {[overlaps $box $keep_x1 $keep_y1 $keep_x2 $keep_y2]} { set ok 0 }
    if {!$ok} { lappend misplaced $name }
}
record pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] of [llength [$block getBTerms]] misplaced [lrange $misplaced 0 4]" \
    "desc, cpl, clk, rst_n west; opa, opb, st north; scan south"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Orientation of each memory, and the free width in front of its pin edge
proc pair {macros buffer} {
    set found [lsort [lmap inst $macros { expr {[string match "$buffer.*" [$inst getName]] ? $inst : [continue]} }]]
    set low [lsearch -regexp [lmap inst $found { $inst getName }] {(^|[._])(lo|low)[._]|\[0\]}]
    if {[llength $found] != 2 || $low < 0} { return {} }
    list [lindex $found $low] [lindex $found [expr {1 - $low}]]
}

# Rows before a memory's pin edge, to the core's edge or to the next memory,
# less the halo of rows that each memory cuts beside it
proc pin_room {block inst macros halo} {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$inst getOrient] eq "MY"} {
        set room [expr {[$core xMax] - [$box xMax] - $halo}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMin] >= [$box xMax] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                set room [expr {min($room, [$other_box xMin] - [$box xMax] - 2 * $halo)}]
            }
        }
    } else {
        set room [expr {[$box xMin] - [$core xMin] - $halo}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMax] <= [$box xMin] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                set room [expr {min($room, [$box xMin] - [$other_box xMax] - 2 * $halo)}]
            }
        }
    }
    um $room
}

# Each memory's planned lower left corner in um and orientation: those of
# DSU_MACRO_PLACES where a layout sets it, else release 1.3's
set roles {a_low {u_abuf 0} a_high {u_abuf 1} b_low {u_bbuf 0} b_high {u_bbuf 1} r_low {u_rbuf 0} r_high {u_rbuf 1}}
if {[dict exists $settings DSU_MACRO_PLACES]} {
    set planned_places {}
    foreach entry [dict get $settings DSU_MACRO_PLACES] {
        lassign [split $entry :] role x y orient
        dict set planned_places $role [list [format %.3f $x] [format %.3f $y] $orient]
    }
    set places_label "the layout's DSU_MACRO_PLACES"
} else {
    set planned_places {
        a_low  {1.080 56.544 MY}   a_high {33.480 56.544 R0}
        b_low  {44.280 56.544 MY}  b_high {87.480 56.544 R0}
        r_low  {134.200 6.912 R0}  r_high {134.200 41.616 R0}
    }
    set places_label "release 1.3's places"
}
set expected {}
dict for {role where} $roles {
    lassign $where buffer index
    set orients [expr {[dict exists $expected $buffer] ? [dict get $expected $buffer] : {- -}}]
    set orient [expr {[dict exists $planned_places $role] ? [lindex [dict get $planned_places $role] 2] : "none"}]
    dict set expected $buffer [lreplace $orients $index $index $orient]
}

set wrong {}
set narrow {}
dict for {buffer orients} $expected {
    set found [pair $macros $buffer]
    if {![llength $found]} {
        lappend wrong "$buffer pair missing"
        continue
    }
    foreach inst $found orient $orients {
        if {[$inst getOrient] ne $orient} { lappend wrong "[$inst getName] [$inst getOrient]" }
        set room [pin_room $block $inst $macros [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]]
        if {$room < 5.0} { lappend narrow [format "%s %.1f um" [$inst getName] $room] }
    }
}
record macro_count [expr {[llength $macros] == 6}] "[llength $macros] memories" "6"
record macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "as planned"}] \
    [join [lmap {buffer orients} $expected { string cat [string range $buffer 2 2] " " [join $orients /] }] ", "]
record macro_pin_room [expr {![llength $narrow]}] [expr {[llength $narrow] ? [join $narrow ", "] : "5 um or more"}] \
    "at least 5 um of rows before each pin edge, halos left out"

set displaced {}
set placed 0
dict for {role where} $roles {
    lassign $where buffer index
    set inst [lindex [pair $macros $buffer] $index]
    if {$inst eq "" || ![dict exists $planned_places $role]} {
        lappend displaced "$role not placed"
        continue
    }
    incr placed
    set box [$inst getBBox]
    set place [list [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]]]
    if {$place ne [lrange [dict get $planned_places $role] 0 1]} {
        lappend displaced "[$inst getName] at ([join $place {, }])"
    }
}
record macro_places [expr {![llength $displaced] && [llength $macros] == $placed}] \
    [expr {[llength $displaced] ? [join $displaced ", "] : "as planned"}] $places_label

# ------------------------------------------------------------------------------
# Routing layers and threshold voltages
# ------------------------------------------------------------------------------

set low_layer  [dict get $settings MIN_ROUTING_LAYER]
set high_layer [dict get $settings MAX_ROUTING_LAYER]
record signal_layer_settings [expr {$low_layer in {M1 M2} && $high_layer eq "M7"}] "$low_layer to $high_layer" "within M1 to M7, up to M7"

set above [lsearch -all -inline -regexp [dict keys $signal_layers] {^M(8|9)$}]
record signal_wires [expr {![llength $above]}] \
    [expr {[dict size $signal_layers] ? [join [lsort [dict keys $signal_layers]] " "] : "not routed"}] "M1 to M7"

# Patches that pdngen adds inside its via stacks (DRCFILL) are part of the vias.
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
                dict incr supply_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set stray [lsearch -all -inline -not -regexp [dict keys $supply_layers] {^M[1289]$}]
record supply_layers [expr {![llength $stray] && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    [join [lsort [dict keys $supply_layers]] " "] "rails M1 M2, straps M8 M9"

# Clock network, traced from the clock port through buffers, delay cells,
# inverters and clock gates
set clock_cells {}
set todo [list [[$block findBTerm clk] getNet]]
while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $clock_cells $inst]} continue
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
            dict set clock_cells $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
            }
        }
    }
}

# Threshold voltage plan: flip-flops RVT, or LVT where setup needs it, and
# never SLVT, which synthesis does not offer for them. A layout may allow
# more flavors for them (DSU_FLOP_FLAVORS). The clock tree and its gates stay
# LVT, the flavor that the tree was built and balanced in.
set flop_flavors [expr {[dict exists $settings DSU_FLOP_FLAVORS] ? [dict get $settings DSU_FLOP_FLAVORS] : {R L}}]
set slvt 0
set counted 0
set flops_off_plan {}
set flops_rvt 0
set flops 0
set clock_off_plan {}
foreach inst $std_cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr counted
    if {[string match *_SL $master]} { incr slvt }
    if {[regexp {^(SDF|DFF)} $master]} {
        incr flops
        if {[string match *_R $master]} {
            incr flops_rvt
        }
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor] || $flavor ni $flop_flavors} {
            lappend flops_off_plan [$inst getName]
        }
    }
    if {[dict exists $clock_cells $inst] && ![string match *_L $master]} {
        lappend clock_off_plan [$inst getName]
    }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
record slvt_share [expr {$share <= 32.0}] [format "%.1f %% of %d cells" $share $counted] "at most 32 %"
set flavor_names [lmap flavor $flop_flavors { dict get {R RVT L LVT SL SLVT} $flavor }]
record flops_vt [expr {$flops > 0 && ![llength $flops_off_plan]}] \
    "$flops_rvt of $flops RVT, [llength $flops_off_plan] off the plan [lrange $flops_off_plan 0 2]" \
    "[join $flavor_names " or "][expr {"SL" in $flop_flavors ? "" : ", no SLVT"}]"
record clock_vt [expr {[dict size $clock_cells] > 0 && ![llength $clock_off_plan]}] \
    "[llength $clock_off_plan] of [dict size $clock_cells] not LVT [lrange $clock_off_plan 0 2]" "clock tree and gates LVT"
set flavors [dict get $settings ASAP7_USE_VT]
record vt_order [expr {[lindex $flavors 0] eq "LVT"}] $flavors "LVT first"

# ------------------------------------------------------------------------------
# Register file fence
# ------------------------------------------------------------------------------

set fence ""
foreach region [$block getRegions] {
    if {[$region getName] eq "rf_fence"} { set fence [lindex [$region getBoundaries] 0] }
}
set members 0
set outside {}
set fence_area 0.0
set fence_cells 0.0
if {$fence ne ""} {
    foreach inst $std_cells {
        set box [$inst getBBox]
        set area [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
        if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
            set fence_cells [expr {$fence_cells + $area}]
        }
        if {[string match "u_rf.*" [$inst getName]]} {
            incr members
            if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
                lappend outside [$inst getName]
            }
        }
    }
    set fence_area [expr {[um [expr {[$fence xMax] - [$fence xMin]}]] * [um [expr {[$fence yMax] - [$fence yMin]}]]}]
}
record rf_fence [expr {$fence ne "" && $members > 0 && ![llength $outside]}] \
    "[llength $outside] of $members u_rf cells outside" "every u_rf cell inside rf_fence"

set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set std_area [expr {$cell_area - $macro_area}]
set free_area [expr {$core_area - $macro_area - pow([dict get $settings DSU_KEEPOUT], 2)}]
set core_density [expr {100.0 * $std_area / $free_area}]
set fence_density [expr {$fence_area > 0 ? 100.0 * $fence_cells / $fence_area : 100.0}]
record rf_density [expr {$fence_density < $core_density}] \
    [format "fence %.1f %%, core %.1f %%" $fence_density $core_density] "fence below core"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The scan inputs reached from a net, through buffers and inverters
proc chain_loads {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Spare flops have their clock tied low and belong on no chain.
set flops {}
set spare_flops {}
foreach inst $std_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        lappend flops $inst
    }
}
set chain_faults {}
set lengths {}
set visited {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $item" }
            break
        }
        if {[dict exists $visited $item]} {
            lappend chain_faults "chain $chain meets [$item getName] again"
            break
        }
        dict set visited $item 1
        incr length
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$item getName]"
            break
        }
    }
    lappend lengths $length
}
set chained_spares [llength [lmap inst $spare_flops { expr {[dict exists $visited $inst] ? $inst : [continue]} }]]
if {$chained_spares} {
    lappend chain_faults "$chained_spares spare flops on chains"
}
set unchained [expr {[llength $flops] + $chained_spares - [dict size $visited]}]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
record scan_chains [expr {![llength $chain_faults] && $unchained == 0 && $spread <= 1}] \
    [format "%d chains of %s flops, %d flops outside %s" [llength $lengths] \
        [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "no"}] \
        $unchained [lrange $chain_faults 0 2]] \
    "16 chains, balanced within one flop, every flop in one"

# The scan enable reaches every scan and clock gate input through a tree of
# buffers and inverters, no net of which has more than 64 loads.
set widest 0
set enables 0
set todo [list [[$block findBTerm scan_en] getNet]]
while {[llength $todo]} {
    set todo [lassign $todo net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr enables
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set gates 0
foreach inst $std_cells {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr gates }
}
record scan_enable_tree [expr {$widest <= 64 && $enables == $gates}] \
    "$enables of $gates SE pins, widest net $widest loads" "every SE pin, at most 64 loads a net"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every place holds the planned spares, free or taken
set planned {}
foreach entry [dict get $settings DSU_SPARE_CELLS] {
    lassign [split $entry :] master_name count
    dict set planned $master_name $count
}
set limit [dict get $settings DSU_SPARE_DISTANCE]

proc centre_um {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input sits on its own tie net and its output
# is open, and taken once no input does and its output drives a net. One
# that is neither is a fault.
proc spare_state {inst} {
    set tie_net "[$inst getName]_low"
    set tied 0
    set inputs 0
    set driving 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            incr inputs
            if {$net ne "NULL" && [$net getName] eq $tie_net} { incr tied }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set driving 1
        }
    }
    if {$tied == $inputs && !$driving} { return free }
    if {$tied == 0 && $driving} { return taken }
    return mixed
}

set place_masters [dict create]
set free_spares [dict create]
set free_count 0
set taken {}
set mixed {}
set logic_cells {}
foreach inst $std_cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_.*_tie$} $name]} continue
    if {[regexp {^spare_(.+)_[a-z0-9]+_\d+$} $name -> place]} {
        dict lappend place_masters $place $master
        switch [spare_state $inst] {
            free {
                dict lappend free_spares $master [centre_um $inst]
                incr free_count
            }
            taken {
                lappend taken $name
                lappend logic_cells [centre_um $inst]
            }
            mixed { lappend mixed $name }
        }
        continue
    }
    if {![regexp {^TAPCELL} $master]} {
        lappend logic_cells [centre_um $inst]
    }
}

set spare_faults {}
dict for {place masters} $place_masters {
    set held {}
    foreach master $masters { dict incr held $master }
    if {[lsort -stride 2 $held] ne [lsort -stride 2 $planned]} {
        lappend spare_faults "$place holds [llength $masters] spares of [dict size $held] kinds, not the plan's"
    }
}
foreach name $mixed {
    lappend spare_faults "$name half taken"
}
record spare_places [expr {[dict size $place_masters] && ![llength $spare_faults]}] \
    "[dict size $place_masters] places, $free_count free and [llength $taken] taken[expr {[llength $spare_faults] ? "; [join [lrange $spare_faults 0 2] ", "]" : ""}]" \
    "the planned kinds at every place"
if {[llength $taken]} {
    puts "spares taken: [join [lsort $taken] {, }]"
}

# Largest distance from a logic cell to the nearest free spare of each kind,
# along x and y between cell centres. Cells are binned, and each bin keeps
# only the spares that can be nearest to some point of it: those no farther
# from the bin than the best spare's distance to the bin's far corner.
proc bin_candidates {spots x1 y1 x2 y2} {
    set upper inf
    foreach spot $spots {
        lassign $spot x y
        set far [expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}]
        set upper [expr {min($upper, $far)}]
    }
    lmap spot $spots {
        lassign $spot x y
        expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2) <= $upper ? $spot : [continue]}
    }
}

set bin 4.0
set binned_cells [dict create]
foreach cell $logic_cells {
    lassign $cell x y
    dict lappend binned_cells "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]" $cell
}
set worst_kind ""
set worst_distance 0.0
dict for {master count} $planned {
    set spots [expr {[dict exists $free_spares $master] ? [dict get $free_spares $master] : {}}]
    set largest [expr {[llength $spots] ? 0.0 : inf}]
    set largest_at {0 0}
    if {[llength $spots]} {
        dict for {key cells} $binned_cells {
            lassign $key column row
            set candidates [bin_candidates $spots [expr {$column * $bin}] [expr {$row * $bin}] \
                [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}]]
            foreach cell $cells {
                lassign $cell x y
                set best inf
                foreach spot $candidates {
                    lassign $spot spot_x spot_y
                    set best [expr {min($best, abs($spot_x - $x) + abs($spot_y - $y))}]
                }
                if {$best > $largest} {
                    set largest $best
                    set largest_at $cell
                }
            }
        }
    }
    puts [format "spare distance %-22s %3d free, largest %5.1f um, from the cell at (%.1f, %.1f)" \
        $master [llength $spots] $largest {*}$largest_at]
    if {$largest > $worst_distance} {
        set worst_distance $largest
        set worst_kind $master
    }
}
if {$worst_distance == inf} {
    set figure "no free $worst_kind"
} else {
    set figure [format "largest %.1f um (%s), %d cells" $worst_distance $worst_kind [llength $logic_cells]]
}
record spare_distance [expr {[llength $logic_cells] && $worst_distance <= $limit}] $figure \
    "every kind within $limit um of every cell"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts ""
puts [format "%-24s %-5s %-48s %s" check state figure limit]
foreach result $results {
    puts [format "%-24s %-5s %-48s %s" {*}$result]
}
puts ""
if {$failed} {
    puts "check_floorplan: $failed of [llength $results] checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: all [llength $results] checks passed on $::env(CHECK_DEF)"
