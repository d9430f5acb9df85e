# ==============================================================================
# keepout.tcl  North-east keep-out for the thermal sensor and monitor
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set side  [ord::microns_to_dbu $::env(DSU_KEEPOUT)]

set keepout_x1 [expr {[$die xMax] - $side}]
set keepout_y1 [expr {[$die yMax] - $side}]
set keepout_x2 [$die xMax]
set keepout_y2 [$die yMax]

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows that reach into the keep-out end at its west side.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1} {
        continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set sites [expr {($keepout_x1 - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
    }
}

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2

foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

utl::info FLW 901 "Keep-out [ord::dbu_to_microns $side] um square at ([ord::dbu_to_microns $keepout_x1], [ord::dbu_to_microns $keepout_y1])."
