# ==============================================================================
# pdn.tcl  Rails on M1 and M2, straps on M8 and M9, memory taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap positions from the memories
# ------------------------------------------------------------------------------

# Each memory draws its current through its M4 stripes, which are 0.096 um
# tall and reach the straps only where a strap crosses them. A VSS strap
# every 5.4 um, with a VDD strap 2.7 um further east, puts both nets over
# every memory. The phase of the pattern is chosen so that the farther of the
# two nearest straps stands as close as it can to the centre of any memory,
# which keeps the M4 run short for all of them at once.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set pitch 5.4
set half  [expr {$pitch / 2}]

set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend centres [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2 - $core_x1}]
    }
}

proc strap_distance {centre phase pitch} {
    set offset [expr {fmod($centre - $phase, $pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $pitch}] }
    return [expr {min($offset, $pitch - $offset)}]
}

set vss_phase 0.0
set best_reach $pitch
for {set step 0} {$step < 100} {incr step} {
    set phase [expr {$step * $pitch / 100}]
    set reach 0.0
    foreach centre $centres {
        set reach [expr {max($reach, [strap_distance $centre $phase $pitch], [strap_distance $centre [expr {$phase + $half}] $pitch])}]
    }
    if {$reach < $best_reach - 1e-6} {
        set best_reach $reach
        set vss_phase $phase
    }
}
set vdd_phase [expr {fmod($vss_phase + $half, $pitch)}]
utl::info FLW 972 "M9 straps: VSS at [format %.2f $vss_phase] and VDD at [format %.2f $vdd_phase] um from the core edge, every $pitch um. No memory centre is more than [format %.2f $best_reach] um from a strap of either net."

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The block's supply pins are the M9 straps, which reach the rails by via
# stacks where they cross them. Each stack is held to two cuts across, so
# that the straps, twice as many as a 10.8 um pitch would need, block about
# as many vertical tracks on M3, M5 and M7 as three cuts did there. The kit's
# generated M5 to M6 via holds one cut whatever the stack's width, so that
# rule is left out and the stack takes an array of the fixed V5 via, which
# has as many cuts as the levels around it. The cuts stand 0.1 um apart: the
# deck wants V6 cuts 45 nm apart where the via rule puts them 34 nm apart, and
# at 0.098 um the M5 pad of two V5 cuts is 144 nm wide, an even multiple of
# the M5 width, which the deck forbids.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

if {$vdd_phase < $vss_phase} {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch $pitch -offset $vdd_phase -starts_with POWER
} else {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch $pitch -offset $vss_phase -starts_with GROUND
}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.1 -dont_use_vias {M6_M5}

# The M8 straps tie the M9 straps across. A stack cannot pass through an M8
# strap, so each strap lies between two rails and covers neither: 0.16 um
# above a rail of its own net, whose stack its V8 cuts meet under the same M9
# strap, and 0.11 um below one of the other net. Midway, the V8 enclosure came
# within 0.035 um of the stack.
add_pdn_stripe -grid core -layer M8 -width 0.08 -pitch 21.6 -offset 5.52 -nets VSS
add_pdn_stripe -grid core -layer M8 -width 0.08 -pitch 21.6 -offset 16.59 -nets VDD
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The core's M9 straps reach each memory's M4 supply stripes by via stacks.
# Six cuts across keep each stack's M7 pad under the deck's 0.64 um limit on
# the width of horizontal M7; a stack as wide as the strap breaks it. The V5
# level takes the fixed via for the same reason as the rail stacks, and so
# has six cuts in place of one.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 6 -cut_pitch 0.098 -dont_use_vias {M6_M5}
