# ==============================================================================
# macros.tcl  Stream and result buffer memories from the data flow
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Find the pairs
# ------------------------------------------------------------------------------

# Each buffer holds a pair of memories; the low one has bytes 0 to 7 of a line.
proc buffer_pair {block buffer} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$buffer.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 2} {
        utl::error FLW 921 "$buffer holds [llength $found] memories, not two."
    }
    set names [lmap inst $found { $inst getName }]
    set low [lsearch -regexp $names {(^|[._])(lo|low)[._]|\[0\]}]
    if {$low < 0} {
        utl::error FLW 922 "No low memory among [join $names {, }]."
    }
    return [list [lindex $found $low] [lindex $found [expr {1 - $low}]]]
}

lassign [buffer_pair $block u_abuf] a_low a_high
lassign [buffer_pair $block u_bbuf] b_low b_high
lassign [buffer_pair $block u_rbuf] r_low r_high

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# DSU_MACRO_PLACES, where a layout sets it, gives each memory's lower left
# corner in um and its orientation as ROLE:X:Y:ORIENT, the role being a_low,
# a_high, b_low, b_high, r_low or r_high. Release 1.6's layout computes them
# below.
if {[info exists ::env(DSU_MACRO_PLACES)]} {
    set roles [dict create a_low $a_low a_high $a_high b_low $b_low b_high $b_high r_low $r_low r_high $r_high]
    foreach entry $::env(DSU_MACRO_PLACES) {
        lassign [split $entry :] role x y orient
        if {![dict exists $roles $role]} {
            utl::error FLW 929 "DSU_MACRO_PLACES names no memory role $role."
        }
        place_macro -macro_name [[dict get $roles $role] getName] -location [list $x $y] -orientation $orient
        dict unset roles $role
    }
    if {[dict size $roles]} {
        utl::error FLW 930 "DSU_MACRO_PLACES leaves [join [dict keys $roles] {, }] unplaced."
    }
} else {
    # North row: A and B pairs around their line logic
    set sram_width  [ord::dbu_to_microns [[$a_low getMaster] getWidth]]
    set sram_height [ord::dbu_to_microns [[$a_low getMaster] getHeight]]
    set core_x1 [ord::dbu_to_microns [$core xMin]]
    set core_x2 [ord::dbu_to_microns [$core xMax]]
    set core_y2 [ord::dbu_to_microns [$core yMax]]
    set core_width [expr {$core_x2 - $core_x1}]
    # place_macro moves each memory by up to half a track to put its pins on the
    # M4 tracks, so the row starts a little under the core's top edge.
    set north_y [expr {$core_y2 - $sram_height - 0.05}]

    # The low memory is mirrored so that its pins face east, the high one is not
    # so that its pins face west, and both face their line logic. The backs of
    # A-high and B-low meet in the middle. Every memory starts on a 10.8 um step
    # of the core, and the result pair flush with its east edge, where the power
    # grid puts a VDD and a VSS strap over each.
    set step 10.8
    set a_high_x [expr {$core_x1 + 3 * $step}]
    set b_low_x  [expr {$core_x1 + 4 * $step}]
    set b_high_x [expr {$core_x1 + 8 * $step}]

    place_macro -macro_name [$a_low getName]  -location [list $core_x1 $north_y] -orientation MY
    place_macro -macro_name [$a_high getName] -location [list $a_high_x $north_y] -orientation R0
    place_macro -macro_name [$b_low getName]  -location [list $b_low_x $north_y] -orientation MY
    place_macro -macro_name [$b_high getName] -location [list $b_high_x $north_y] -orientation R0

    # East edge: result pair under the keep-out
    # Stacked against the east edge with their pins facing west toward the packer
    # and the store drain.
    set keepout_y1 [expr {[ord::dbu_to_microns [$die yMax]] - $::env(DSU_KEEPOUT)}]
    set r_x [expr {$core_x2 - $sram_width}]
    set gap 1.08
    set r_high_y [expr {$keepout_y1 - $gap - $sram_height}]
    set r_low_y  [expr {$r_high_y - $gap - $sram_height}]

    place_macro -macro_name [$r_high getName] -location [list $r_x $r_high_y] -orientation R0
    place_macro -macro_name [$r_low getName]  -location [list $r_x $r_low_y] -orientation R0
}

foreach inst [list $a_low $a_high $b_low $b_high $r_low $r_high] {
    $inst setPlacementStatus FIRM
}

source $::env(DSU_FLOW_DIR)/macro_check.tcl
