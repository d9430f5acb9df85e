# ==============================================================================
# spare_group.tcl  Deliberate test bug: the packer's spare group removed
# ==============================================================================

# Deletes every spare and tie cell of the packer's group, and their tie nets,
# from the ECO stage's routed DEF, with the section counts set to match. The
# file is replaced, not written over, because the build copy may share it.

# The routed DEF is the released layout's unless another is named
set def_file build/flow/results/asap7/dsu/base_eco/6_final.def
if {$argc > 0} {
    set def_file [lindex $argv 0]
}
set handle [open $def_file]
set text [read $handle]
close $handle

# Entries of a section whose names start with spare_pack_ are dropped.
proc drop_group {text section} {
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section" $text]
    if {$start < 0 || $end < 0} {
        puts stderr "spare_group: no $section section"
        exit 1
    }
    set body [string range $text $start [expr {$end - 1}]]
    set entries [split [string map {"\n    - " "\u0001\n    - "} $body] "\u0001"]
    set header [lindex $entries 0]
    set kept [lsearch -all -inline -not -glob [lrange $entries 1 end] "\n    - spare_pack_*"]
    set dropped [expr {[llength $entries] - 1 - [llength $kept]}]
    if {!$dropped} {
        puts stderr "spare_group: no spare_pack_ entry in $section"
        exit 1
    }
    regsub "$section \\d+ ;" $header "$section [llength $kept] ;" header
    list [string replace $text $start [expr {$end - 1}] [join [concat [list $header] $kept] ""]] $dropped
}

lassign [drop_group $text COMPONENTS] text cells
lassign [drop_group $text NETS] text nets

set handle [open $def_file.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $def_file.fault $def_file
puts "spare_group: $cells cells and $nets nets of the packer's spare group removed from $def_file"
