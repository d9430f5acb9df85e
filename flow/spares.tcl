# ==============================================================================
# spares.tcl  Spare cells on a lattice over the rows
# ==============================================================================

# Every spare is named spare_PLACE_KIND_N and has a tie cell of its own,
# named with _tie added, on all of its inputs. Outputs stay open. A metal
# change that takes a spare then reroutes only that spare's own tie net.

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc dbu {microns} { ord::microns_to_dbu $microns }
proc um {dbu} { ord::dbu_to_microns $dbu }

# ------------------------------------------------------------------------------
# Free spots
# ------------------------------------------------------------------------------

# Rows are cut around the memories, their halos and the keep-out, so a spot
# on a row is free. A row too short for a place's cells is left out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < [dbu 4.0]} continue
    lappend spans [list [$box xMin] [$box xMax] [$box yMin]]
}

# Nearest spot on a row to a place, as {x y} with y at the row's bottom
proc nearest_spot {spans x y margin} {
    set best {}
    set best_distance inf
    foreach span $spans {
        lassign $span x1 x2 row_y
        set spot_x [expr {min(max($x, $x1 + $margin), $x2 - $margin)}]
        set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $spot_x $row_y]
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Lattice
# ------------------------------------------------------------------------------

# A staggered lattice centred on the core: every other lattice row is
# shifted by half the pitch, which suits a limit on Manhattan distance.
# Places up to a quarter pitch outside the core move in to the nearest row.
lassign $::env(DSU_SPARE_PITCH) pitch_x pitch_y
set pitch_x [dbu $pitch_x]
set pitch_y [dbu $pitch_y]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set margin [dbu 1.0]

set places {}
for {set j -8} {$j <= 8} {incr j} {
    for {set i -8} {$i <= 8} {incr i} {
        set x [expr {$centre_x + $i * $pitch_x + ($j % 2 ? $pitch_x / 2 : 0)}]
        set y [expr {$centre_y + $j * $pitch_y}]
        if {$x < [$core xMin] - $pitch_x / 4 || $x > [$core xMax] + $pitch_x / 4 ||
            $y < [$core yMin] - $pitch_y / 4 || $y > [$core yMax] + $pitch_y / 4} continue
        set spot [nearest_spot $spans $x $y $margin]
        if {$spot ni $places} {
            lappend places $spot
        }
    }
}
set lattice_places $places

# ------------------------------------------------------------------------------
# Places for the pockets
# ------------------------------------------------------------------------------

# Corners beside the memories and the keep-out lie farther from the lattice
# than its pitch allows. The row spot farthest from every place takes a new
# place until each spot is within the reach, which is the specification's
# distance less 1.5 um for the legaliser's spread of a place's cells.
set reach [dbu [expr {$::env(DSU_SPARE_DISTANCE) - 1.5}]]
set samples {}
foreach span $spans {
    lassign $span x1 x2 row_y
    set y [expr {$row_y + $row_height / 2}]
    for {set x [expr {$x1 + [dbu 0.5]}]} {$x < $x2} {incr x [dbu 1.0]} {
        lappend samples $x $y
    }
}
set half_row [expr {$row_height / 2}]
set nearest {}
foreach {x y} $samples {
    set best inf
    foreach place $places {
        lassign $place px py
        set best [expr {min($best, abs($x - $px) + abs($y - $py - $half_row))}]
    }
    lappend nearest $best
}
while 1 {
    set farthest [tcl::mathfunc::max {*}$nearest]
    if {$farthest <= $reach} break
    set index [lsearch -exact $nearest $farthest]
    set x [lindex $samples [expr {2 * $index}]]
    set y [lindex $samples [expr {2 * $index + 1}]]
    set spot [nearest_spot $spans $x $y $margin]
    lappend places $spot
    lassign $spot px py
    set py [expr {$py + $half_row}]
    set nearest [lmap {x y} $samples distance $nearest {
        expr {min($distance, abs($x - $px) + abs($y - $py))}
    }]
}

# South to north, then west to east, for the names
set places [lsort -integer -index 0 $places]
set places [lsort -integer -index 1 $places]

# ------------------------------------------------------------------------------
# Spares and their ties
# ------------------------------------------------------------------------------

set deck {}
foreach entry $::env(DSU_SPARE_CELLS) {
    lassign [split $entry :] master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 973 "Spare master $master_name not found."
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend deck [list $master $index]
    }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# A place inside the register file's fence gives its cells to the fence's
# group, since the fence admits no other cell.
set fence_group [$block findGroup rf_cells]
set fence [lindex [[$block findRegion rf_fence] getBoundaries] 0]

# Each spare and its tie sit side by side, dealt onto three rows about the
# place, so that every kind lies about 1 um from it.
set report [open $::env(REPORTS_DIR)/3_spares.txt w]
puts $report [format "%-6s %-8s %-7s %-16s %6s %11s %11s" place from region location spares "spares um2" "ties um2"]
set tie_area [expr {[um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]
set total_cells 0
set total_area 0.0
set number 0
foreach place $places {
    lassign $place x y
    set label [format "p%02d" [incr number]]
    set in_fence [expr {[$fence xMin] <= $x && $x <= [$fence xMax] && [$fence yMin] <= $y && $y <= [$fence yMax]}]

    set widths {0 0 0}
    set slots {}
    foreach card [lsort -decreasing -integer -index 0 [lmap card $deck {
        list [[lindex $card 0] getWidth] {*}$card
    }]] {
        lassign $card width master index
        set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lappend slots [list $row [lindex $widths $row] $master $index]
        lset widths $row [expr {[lindex $widths $row] + $width + [$tie_master getWidth]}]
    }

    set area 0.0
    foreach slot $slots {
        lassign $slot row offset master index
        set kind [string tolower [lindex [split [$master getName] _] 0]]
        set name "spare_${label}_${kind}_$index"
        set spare [odb::dbInst_create $block $master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set net [odb::dbNet_create $block "${name}_low"]
        [$tie findITerm L] connect $net
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }

        set row_y [expr {$y + ([lindex {0 1 -1} $row]) * $row_height}]
        set row_y [expr {min(max($row_y, [$core yMin]), [$core yMax] - $row_height)}]
        set spot_x [expr {$x - [lindex $widths $row] / 2 + $offset}]
        $spare setLocation $spot_x $row_y
        $tie setLocation [expr {$spot_x + [$master getWidth]}] $row_y
        foreach inst [list $spare $tie] {
            $inst setPlacementStatus PLACED
            if {$in_fence} {
                $fence_group addInst $inst
            }
        }

        # Combinational spares and every tie are dont_touch. Spare flip-flops
        # stay free, because a dont_touch flop stops the clock tree builder.
        # Their clock pins are tied low, so the tree builder never takes them
        # as sinks, and no repair step sees a path through them.
        $tie setDoNotTouch 1
        if {"CLOCK" ni [lmap mterm [$master getMTerms] { $mterm getSigType }]} {
            $spare setDoNotTouch 1
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts $report [format "%-6s %-8s %-7s (%6.2f, %6.2f) %6d %11.3f %11.3f" $label \
        [expr {$place in $lattice_places ? "lattice" : "pocket"}] [expr {$in_fence ? "fence" : "rows"}] \
        [um $x] [um $y] [llength $slots] $area [expr {[llength $slots] * $tie_area}]]
    incr total_cells [llength $slots]
    set total_area [expr {$total_area + $area}]
}
close $report

# Supplies of the new cells
global_connect

utl::info FLW 974 [format "%d spare cells of %.1f um2 at %d places (%d of the lattice), and as many tie cells of %.1f um2." \
    $total_cells $total_area [llength $places] [llength $lattice_places] [expr {$total_cells * $tie_area}]]
