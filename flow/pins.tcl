# ==============================================================================
# pins.tcl  Every port on its shape from the pin plan
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Plan and ports
# ------------------------------------------------------------------------------

set plan {}
set stream [open $::env(DSU_PIN_PLAN)]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} {
        continue
    }
    lassign [split $line ,] port direction side layer x1 y1 x2 y2
    dict set plan $port [list [string toupper $direction] $layer $x1 $y1 $x2 $y2]
}
close $stream

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] $bterm
    }
}

set missing [lmap port [dict keys $ports] { expr {[dict exists $plan $port] ? [continue] : $port} }]
set unknown [lmap port [dict keys $plan] { expr {[dict exists $ports $port] ? [continue] : $port} }]
set turned {}
dict for {port shape} $plan {
    if {[dict exists $ports $port] && [[dict get $ports $port] getIoType] ne [lindex $shape 0]} {
        lappend turned $port
    }
}
if {[llength $missing]} {
    utl::error FLW 933 "[llength $missing] ports are not in $::env(DSU_PIN_PLAN): [lrange $missing 0 9]"
}
if {[llength $unknown]} {
    utl::error FLW 934 "$::env(DSU_PIN_PLAN) names [llength $unknown] ports that the design lacks: [lrange $unknown 0 9]"
}
if {[llength $turned]} {
    utl::error FLW 935 "[llength $turned] ports have another direction than in $::env(DSU_PIN_PLAN): [lrange $turned 0 9]"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each pin is fixed, so the pin placer that runs after this hook keeps it.
dict for {port shape} $plan {
    lassign $shape direction layer x1 y1 x2 y2
    place_pin -pin_name $port -layer $layer \
        -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# A pin of odd width in database units can't be centred on its place, and
# lands one unit off, so every shape is compared with the plan.
set moved {}
dict for {port shape} $plan {
    lassign $shape direction layer x1 y1 x2 y2
    set found {}
    foreach bpin [[dict get $ports $port] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set wanted [list [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]]]
    if {$found ne $wanted} {
        lappend moved $port
    }
}
if {[llength $moved]} {
    utl::error FLW 936 "[llength $moved] pins differ from $::env(DSU_PIN_PLAN): [lrange $moved 0 9]"
}
utl::info FLW 937 "[dict size $plan] pins placed and fixed from $::env(DSU_PIN_PLAN)."
