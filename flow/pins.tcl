# ==============================================================================
# pins.tcl  Port edges by interface, and scan ports by chain
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x2 [ord::dbu_to_microns [$die xMax]]
set die_y2 [ord::dbu_to_microns [$die yMax]]

proc port_names {patterns} {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    if {![llength $names]} {
        utl::error FLW 931 "No port matches $patterns."
    }
    return $names
}

proc memory_box {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
        }
    }
    utl::error FLW 932 "No memory matches $pattern."
}

# ------------------------------------------------------------------------------
# West: clock, reset, descriptor and completion
# ------------------------------------------------------------------------------

# Below the A-low memory, whose back covers the top of the west edge
lassign [memory_box $block u_abuf.*] a_x1 a_y1 a_x2 a_y2
set west_top [expr {$a_y1 - 2.0}]
set west_mid [expr {$west_top / 2}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
    -region left:[expr {$west_mid - 2}]-[expr {$west_mid + 2}]
set_io_pin_constraint -pin_names [port_names {desc_* cpl_*}] -region left:2-$west_top

# ------------------------------------------------------------------------------
# North: operand returns over their line logic, store west of the keep-out
# ------------------------------------------------------------------------------

set a_boxes {}
set b_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [lmap edge {xMin xMax} { ord::dbu_to_microns [[$inst getBBox] $edge] }]
    if {[string match u_abuf.* [$inst getName]]} { lappend a_boxes $box }
    if {[string match u_bbuf.* [$inst getName]]} { lappend b_boxes $box }
}
set a_boxes [lsort -real -index 0 $a_boxes]
set b_boxes [lsort -real -index 0 $b_boxes]
set opa_x1 [lindex $a_boxes 0 1]
set opa_x2 [lindex $a_boxes 1 0]
set opb_x1 [lindex $b_boxes 0 1]
set opb_x2 [lindex $b_boxes 1 0]
set st_x1  [lindex $b_boxes 1 1]
set st_x2  [expr {$die_x2 - $::env(DSU_KEEPOUT) - 1.0}]

set_io_pin_constraint -pin_names [port_names {opa_*}] -region top:$opa_x1-$opa_x2
set_io_pin_constraint -pin_names [port_names {opb_*}] -region top:$opb_x1-$opb_x2
set_io_pin_constraint -pin_names [port_names {st_*}]  -region top:$st_x1-$st_x2

# ------------------------------------------------------------------------------
# South: scan
# ------------------------------------------------------------------------------

# Each chain's ports sit under the stripe of flip-flops that it will be
# stitched through, sixteen stripes of equal flop count from west to east.
# The scan enable takes the first 3 um of the edge, ahead of chain 0.
set flop_x {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flop_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    }
}
set flop_x [lsort -real $flop_x]
set chains [llength [port_names {scan_in[*]}]]
set per_chain [expr {double([llength $flop_x]) / $chains}]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_x2 [ord::dbu_to_microns [$core xMax]]
set_io_pin_constraint -pin_names [port_names scan_en] -region bottom:$core_x1-[expr {$core_x1 + 3}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set left  [expr {$chain == 0 ? $core_x1 + 4 : [lindex $flop_x [expr {int($chain * $per_chain)}]]}]
    set right [expr {$chain == $chains - 1 ? $core_x2 : [lindex $flop_x [expr {int(($chain + 1) * $per_chain) - 1}]]}]
    set left  [expr {max($left, $core_x1 + 4)}]
    set right [expr {max($right, $left + 1)}]
    set middle [expr {($left + $right) / 2}]
    set_io_pin_constraint -pin_names [port_names "scan_in\[$chain\]"] -region bottom:$left-$middle
    set_io_pin_constraint -pin_names [port_names "scan_out\[$chain\]"] -region bottom:$middle-$right
}
