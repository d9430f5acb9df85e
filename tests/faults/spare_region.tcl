# ==============================================================================
# spare_region.tcl  Deliberate test bug: the spares of one region removed
# ==============================================================================

# Deletes every spare in the 40 x 40 um south-west corner of the die, with
# their tie cells and tie nets, from the routed DEF, with the section counts
# set to match. The file is replaced, not written over, because the build
# copy may share it.

# The routed DEF is the released layout's unless another is named
set def_file build/flow/results/asap7/dsu/base_eco/6_final.def
if {$argc > 0} {
    set def_file [lindex $argv 0]
}
set handle [open $def_file]
set text [read $handle]
close $handle

set units 1000
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
set corner [expr {40 * $units}]

# Entries of a section, split at each "- name"
proc entries {text section} {
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section" $text]
    if {$start < 0 || $end < 0} {
        puts stderr "spare_region: no $section section"
        exit 1
    }
    set body [string range $text $start [expr {$end - 1}]]
    list $start $end [split [string map {"\n    - " "\u0001\n    - "} $body] "\u0001"]
}

# Spares placed in the corner
lassign [entries $text COMPONENTS] start end parts
set removed {}
foreach part [lrange $parts 1 end] {
    if {[regexp {^\n    - (spare_\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $part -> name x y]
        && ![string match *_tie $name] && $x < $corner && $y < $corner} {
        dict set removed $name 1
    }
}
if {![dict size $removed]} {
    puts stderr "spare_region: no spare in the corner of $def_file"
    exit 1
}

# Drop the spares, their ties and their tie nets
proc drop {text section removed suffixes} {
    lassign [entries $text $section] start end parts
    set header [lindex $parts 0]
    set kept {}
    foreach part [lrange $parts 1 end] {
        regexp {^\n    - (\S+)} $part -> name
        set base $name
        foreach suffix $suffixes {
            if {[string match *$suffix $name]} { set base [string range $name 0 end-[string length $suffix]] }
        }
        if {![dict exists $removed $base]} { lappend kept $part }
    }
    set dropped [expr {[llength $parts] - 1 - [llength $kept]}]
    regsub "$section \\d+ ;" $header "$section [llength $kept] ;" header
    list [string replace $text $start [expr {$end - 1}] [join [concat [list $header] $kept] ""]] $dropped
}

lassign [drop $text COMPONENTS $removed {_tie}] text cells
lassign [drop $text NETS $removed {_low}] text nets

# Spares inside a fence region are members of its group, so the removed
# spares and their ties leave the member lists of the GROUPS section too
set members 0
set start [string first "\nGROUPS " $text]
set end [string first "\nEND GROUPS" $text]
if {$start >= 0 && $end > $start} {
    set lines {}
    foreach line [split [string range $text $start [expr {$end - 1}]] "\n"] {
        # The first line of a group holds members after its name, the lines
        # after it members alone, and the lines with + its region
        if {[regexp {^(\s+- \S+)(.*)$} $line -> head rest]} {
            set separator " "
        } elseif {[regexp {^(\s+)([^-+\s].*)$} $line -> head rest]} {
            set separator ""
        } else {
            lappend lines $line
            continue
        }
        set kept {}
        foreach word [regexp -all -inline {\S+} $rest] {
            set base [expr {[string match *_tie $word] ? [string range $word 0 end-4] : $word}]
            if {[dict exists $removed $base]} { incr members } else { lappend kept $word }
        }
        if {[llength $kept]} {
            lappend lines "$head$separator[join $kept { }]"
        } elseif {$separator ne ""} {
            lappend lines $head
        }
    }
    set text [string replace $text $start [expr {$end - 1}] [join $lines "\n"]]
}

set handle [open $def_file.fault w]
puts -nonewline $handle $text
close $handle
file rename -force $def_file.fault $def_file
puts "spare_region: $cells cells, $nets nets and $members group members of [dict size $removed] spares in the south-west corner removed from $def_file"
