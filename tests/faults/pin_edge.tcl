# ==============================================================================
# pin_edge.tcl  Deliberate test bug: desc_valid on the east edge
# ==============================================================================

# Mirrors the desc_valid pin of the ECO stage's routed DEF from the west
# edge to the east edge at the same height. The file is replaced, not
# written over, because the build copy may share it.

# The routed DEF is the released layout's unless another is named
set def_file build/flow/results/asap7/dsu/base_eco/6_final.def
if {$argc > 0} {
    set def_file [lindex $argv 0]
}
set handle [open $def_file]
set text [read $handle]
close $handle

regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y

# The pin plan fixes every pin, and earlier layouts have it placed.
set pattern {(\n    - desc_valid \+ NET desc_valid [^;]*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))}
if {![regexp $pattern $text -> head x y tail]} {
    puts stderr "pin_edge: no placed or fixed pin desc_valid in $def_file"
    exit 1
}
set east [expr {$die_x - $x}]
regsub $pattern $text "\\1$east \\3\\4" text

set handle [open $def_file.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $def_file.fault $def_file
puts "pin_edge: desc_valid moved from ($x, $y) to ($east, $y) in $def_file"
