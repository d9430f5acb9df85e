# ==============================================================================
# fence_cell.tcl  Deliberate test bug: register file cell outside its fence
# ==============================================================================

# Moves the first register file cell of the ECO stage's routed DEF 5 um to
# the east of the rf_fence region, at the same row. The file is replaced,
# not written over, because the build copy may share it.

# The routed DEF is the released layout's unless another is named
set def_file build/flow/results/asap7/dsu/base_eco/6_final.def
if {$argc > 0} {
    set def_file [lindex $argv 0]
}
set handle [open $def_file]
set text [read $handle]
close $handle

if {![regexp {\n    - rf_fence \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> fence_x1 fence_y1 fence_x2 fence_y2]} {
    puts stderr "fence_cell: no region rf_fence in $def_file"
    exit 1
}
set x [expr {1080 + (($fence_x2 + 5000 - 1080) / 54) * 54}]

set pattern {(\n    - (u_rf\.\S+) \S+ \+ PLACED \( )\d+ (\d+)( \))}
if {![regexp $pattern $text -> head cell y tail]} {
    puts stderr "fence_cell: no placed u_rf cell in $def_file"
    exit 1
}
regsub $pattern $text "\\1$x \\3\\4" text

set handle [open $def_file.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $def_file.fault $def_file
puts "fence_cell: $cell placed at ($x, $y), east of rf_fence, in $def_file"
