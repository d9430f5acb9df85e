# ==============================================================================
# spares.tcl  Spare cell groups for metal-only ECOs
# ==============================================================================

# Every spare is named spare_GROUP_KIND_N and has a tie cell of its own,
# named with _tie added, on all of its inputs. Outputs stay open. A metal
# change that takes a spare then reroutes only that spare's own tie net.

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Group centres
# ------------------------------------------------------------------------------

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# The unit's cell nearest to the median of its cells, so that a group never
# lands on a memory or inside the register file's fence.
proc unit_centre {block patterns} {
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend points [centre_of [$inst getBBox]]
                break
            }
        }
    }
    if {![llength $points]} {
        utl::error FLW 971 "No cell matches $patterns for a spare group."
    }
    set x [median [lmap point $points { lindex $point 0 }]]
    set y [median [lmap point $points { lindex $point 1 }]]
    set nearest [lindex [lsort -real -index 2 [lmap point $points {
        lassign $point px py
        list $px $py [expr {hypot($px - $x, $py - $y)}]
    }]] 0]
    lrange $nearest 0 1
}

# The register file group sits east of the fence, facing the adder, the
# operand select and the MAC's build adder, which its read ports feed. Its
# centre is held far enough out that the whole group lies outside the fence.
proc fence_centre {block reach} {
    set region [$block findRegion rf_fence]
    if {$region eq "NULL"} {
        utl::error FLW 972 "No region rf_fence for the register file's spare group."
    }
    set box [lindex [$region getBoundaries] 0]
    list [expr {[$box xMax] + $reach + [ord::microns_to_dbu 1.0]}] [lindex [centre_of $box] 1]
}

# ------------------------------------------------------------------------------
# Layout of a group
# ------------------------------------------------------------------------------

# The kinds are dealt in turn onto a square lattice of 1.62 um (six rows),
# so that every part of a group holds each kind and the spares add about
# six points of density to the logic around them. Each tie starts on its
# spare, and the legaliser puts the two side by side.
set deck {}
set rounds [tcl::mathfunc::max {*}[lmap entry $::env(DSU_SPARE_CELLS) { lindex [split $entry :] 1 }]]
for {set round 0} {$round < $rounds} {incr round} {
    foreach entry $::env(DSU_SPARE_CELLS) {
        lassign [split $entry :] master_name count
        if {$round < $count} {
            lappend deck [list $master_name $round]
        }
    }
}
set pitch [ord::microns_to_dbu 1.62]
set side [expr {int(ceil(sqrt([llength $deck])))}]
set reach [expr {($side - 1) * $pitch / 2}]

set groups [dict create \
    seq     [unit_centre $block {u_seq.*}] \
    align_a [unit_centre $block {u_align_a.*}] \
    align_b [unit_centre $block {u_align_b.*}] \
    rf      [fence_centre $block $reach] \
    add_mac [unit_centre $block {u_add.* u_mac.*}] \
    pack    [unit_centre $block {u_pack.*}]]

# ------------------------------------------------------------------------------
# Spares and their ties
# ------------------------------------------------------------------------------

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/3_spares.txt w]
puts $report [format "%-8s %-16s %6s %11s %11s" group centre spares "spares um2" "ties um2"]

# Combinational spares and every tie are dont_touch. Spare flip-flops stay
# free, because a dont_touch flop stops the clock tree builder. Their clock
# pins are tied low, so the tree builder never takes them as sinks, and no
# repair step sees a path through them.
set tie_area [expr {[ord::dbu_to_microns [$tie_master getWidth]] * [ord::dbu_to_microns [$tie_master getHeight]]}]
set total_cells 0
set total_area 0.0
dict for {group centre} $groups {
    lassign $centre x y
    set cells 0
    set area 0.0
    set position 0
    foreach card $deck {
        lassign $card master_name index
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 973 "Spare master $master_name not found."
        }
        set kind [string tolower [lindex [split $master_name _] 0]]
        set name "spare_${group}_${kind}_$index"
        set spare [odb::dbInst_create $block $master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set net [odb::dbNet_create $block "${name}_low"]
        [$tie findITerm L] connect $net
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }

        set spot_x [expr {$x - $reach + ($position % $side) * $pitch}]
        set spot_y [expr {$y - $reach + ($position / $side) * $pitch}]
        foreach inst [list $spare $tie] {
            $inst setLocation $spot_x $spot_y
            $inst setPlacementStatus PLACED
        }
        incr position

        $tie setDoNotTouch 1
        if {"CLOCK" ni [lmap mterm [$master getMTerms] { $mterm getSigType }]} {
            $spare setDoNotTouch 1
        }
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts $report [format "%-8s (%5.1f, %5.1f) %6d %11.2f %11.2f" $group \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $cells $area [expr {$cells * $tie_area}]]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
close $report

# Supplies of the new cells
global_connect

utl::info FLW 974 [format "%d spare cells of %.1f um2 in %d groups, and as many tie cells of %.1f um2." \
    $total_cells $total_area [dict size $groups] [expr {$total_cells * $tie_area}]]
