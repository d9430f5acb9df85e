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
# Core grid
# ------------------------------------------------------------------------------

# The block's supply pins are the M9 straps, which reach the rails by via
# stacks where they cross them. Each stack is held to three cuts across, so
# that it blocks few vertical tracks on M3 and M5, and the cuts stand 0.098 um
# apart, because the deck wants V6 cuts 45 nm apart and the via rule puts them
# 34 nm apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# A VDD and a VSS strap every 10.8 um. The grid starts where the east edge
# memories start, so that they and every memory placed on a 10.8 um step from
# the west edge have both nets over their bodies.
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set m9_offset [expr {fmod($core_width - 8.36, 10.8)}]
if {$m9_offset > 3.56} {
    utl::error FLW 971 "A core $core_width um wide puts the east memories between M9 straps."
}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $m9_offset
add_pdn_connect -grid core -layers {M2 M9} -max_columns 3 -cut_pitch 0.098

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
# the width of horizontal M7; a stack as wide as the strap breaks it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 6 -cut_pitch 0.098
