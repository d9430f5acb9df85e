# ==============================================================================
# rf_region.tcl  Fence for the register file in the middle of the core
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Members and size
# ------------------------------------------------------------------------------

set members {}
set area 0
foreach inst [$block getInsts] {
    if {[string match "u_rf.*" [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {![llength $members]} {
    utl::error FLW 911 "No cell of u_rf found for the register file fence."
}

# The fence is held below the core's density, since its read muxes and write
# broadcast make it the most crowded part of the block. The core's density
# is that of the standard cells over the rows that the memories leave.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set row_area [expr {$row_area - $cell}]
    } else {
        set cell_area [expr {$cell_area + $cell}]
    }
}
# DSU_RF_ASPECT, where set, gives the fence's width over its height.
set aspect [expr {[info exists ::env(DSU_RF_ASPECT)] ? $::env(DSU_RF_ASPECT) : 1.25}]
set density [expr {$::env(DSU_RF_DENSITY) * $cell_area / $row_area}]
set fence_area [expr {$area / $density}]
set width  [expr {int(sqrt($fence_area * $aspect) / $site_width) * $site_width}]
set height [expr {int(ceil($fence_area / $width / $row_height)) * $row_height}]

# ------------------------------------------------------------------------------
# Place
# ------------------------------------------------------------------------------

# Centred across the core, its top edge under the north row of memories and
# their line logic, so that the adder and the MAC fit on its south side.
set sram_band [ord::microns_to_dbu [expr {[info exists ::env(DSU_RF_BAND)] ? $::env(DSU_RF_BAND) : 36.0}]]
set x1 [expr {([$core xMin] + [$core xMax] - $width) / 2}]
set x1 [expr {[$core xMin] + ($x1 - [$core xMin]) / $site_width * $site_width}]
set y2 [expr {[$core yMax] - $sram_band}]
set y2 [expr {[$core yMin] + ($y2 - [$core yMin]) / $row_height * $row_height}]
set x2 [expr {$x1 + $width}]
set y1 [expr {$y2 - $height}]
if {$y1 < [$core yMin] || $x1 < [$core xMin]} {
    utl::error FLW 913 "The register file's fence does not fit under the memories."
}

set region [odb::dbRegion_create $block rf_fence]
odb::dbBox_create $region $x1 $y1 $x2 $y2
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region rf_cells]
foreach inst $members {
    $group addInst $inst
}

utl::info FLW 912 [format "Register file fence %.1f x %.1f um at (%.1f, %.1f) for %d cells of %.0f um2, %.0f %% dense." \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [llength $members] \
    [expr {$area / 1e6}] [expr {100 * $density}]]
