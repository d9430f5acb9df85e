# ==============================================================================
# macro_check.tcl  Stop on a memory that is not legally placed
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set side  [ord::microns_to_dbu $::env(DSU_KEEPOUT)]

proc boxes_meet {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set checked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        utl::error FLW 923 "$name is not fixed in place."
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 924 "$name lies outside the core."
    }
    if {[boxes_meet $box [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]} {
        utl::error FLW 925 "$name reaches into the keep-out."
    }
    foreach other $checked {
        set other_box [$other getBBox]
        if {[boxes_meet $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
            utl::error FLW 926 "$name overlaps [$other getName]."
        }
    }
    lappend checked $inst
    utl::info FLW 927 [format "%-28s %-3s at (%.3f, %.3f)" $name [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
if {[llength $checked] != 6} {
    utl::error FLW 928 "[llength $checked] memories placed, not six."
}
