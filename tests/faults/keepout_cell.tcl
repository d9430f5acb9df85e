# ==============================================================================
# keepout_cell.tcl  Deliberate test bug: a packer cell in the keep-out
# ==============================================================================

# Moves the first cell of the result packer 5 um inside the north-east
# corner of the ECO stage's routed DEF, well within the 15 um keep-out. The
# file is replaced, not written over, because the build copy may share it.

# The routed DEF is the released layout's unless another is named
set def_file build/flow/results/asap7/dsu/base_eco/6_final.def
if {$argc > 0} {
    set def_file [lindex $argv 0]
}
set handle [open $def_file]
set text [read $handle]
close $handle

regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y
set x [expr {1080 + (($die_x - 5000 - 1080) / 54) * 54}]
set y [expr {1080 + (($die_y - 5000 - 1080) / 270) * 270}]

set pattern {(\n    - (u_pack\.\S+) \S+ \+ PLACED \( )\d+ \d+( \))}
if {![regexp $pattern $text -> head cell tail]} {
    puts stderr "keepout_cell: no placed u_pack cell in $def_file"
    exit 1
}
regsub $pattern $text "\\1$x $y\\3" text

set handle [open $def_file.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $def_file.fault $def_file
puts "keepout_cell: $cell placed at ($x, $y) in $def_file"
