# ==============================================================================
# views_check.tcl  Hand-off views read back as the chip reads them
# ==============================================================================

set step  $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set results {}
set failed 0

proc record {name pass figure limit} {
    global results failed
    lappend results [list $name [expr {$pass ? "pass" : "FAIL"}] $figure $limit]
    if {!$pass} { incr failed }
}

proc verdict {subject} {
    global results failed
    puts ""
    puts [format "%-24s %-5s %-64s %s" check state figure limit]
    foreach result $results {
        puts [format "%-24s %-5s %-64s %s" {*}$result]
    }
    puts ""
    if {$failed} {
        puts "views_check: $failed of [llength $results] checks failed on $subject"
        exit 1
    }
    puts "views_check: all [llength $results] checks passed on $subject"
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# Names of the first few differences, for the figure column
proc sample {names} {
    set shown [lrange [lsort -dictionary $names] 0 3]
    if {[llength $names] > 4} { lappend shown ... }
    join $shown " "
}

set models {dsu_slow dsu_fast dsu_shift_slow dsu_shift_fast}
foreach name [list $views/dsu.lef $views/dsu.v {*}[lmap model $models { string cat $views/$model.lib }]] {
    if {![file readable $name]} {
        puts "views_check: FAIL, $name can't be read"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $views/dsu.lef

set master [[ord::get_db] findMaster dsu]
if {$master eq "NULL"} {
    puts "views_check: FAIL, $views/dsu.lef has no macro dsu"
    exit 1
}

if {$step eq "pins"} {

    # --------------------------------------------------------------------------
    # Netlist and models
    # --------------------------------------------------------------------------

    # The netlist is linked against the slow cells, then the four models are
    # read as libraries of their own.
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_verilog $views/dsu.v
    link_design dsu
    foreach model $models {
        read_liberty $views/$model.lib
    }

    # --------------------------------------------------------------------------
    # Pins and directions
    # --------------------------------------------------------------------------

    set directions {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            dict set supplies [$mterm getName] $type
            continue
        }
        dict set directions LEF [$mterm getName] [string tolower [$mterm getIoType]]
    }

    dict set directions netlist {}
    foreach port [get_ports *] {
        dict set directions netlist [get_full_name $port] [get_property $port direction]
    }

    # A bus of the model is listed with its bits, and only the bits are kept.
    foreach library $models {
        dict set directions $library {}
        set names {}
        foreach pin [get_lib_pins $library/dsu/*] {
            dict set names [get_name $pin] [get_property $pin direction]
        }
        dict for {name direction} $names {
            if {![llength [dict filter $names key "$name\\\[*"]]} {
                dict set directions $library $name $direction
            }
        }
    }

    set reference [dict get $directions netlist]
    foreach view [list LEF {*}$models] {
        set pins [dict get $directions $view]
        set missing {}
        set extra {}
        set turned {}
        dict for {name direction} $reference {
            if {![dict exists $pins $name]} {
                lappend missing $name
            } elseif {[dict get $pins $name] ne $direction} {
                lappend turned "$name:[dict get $pins $name]"
            }
        }
        dict for {name direction} $pins {
            if {![dict exists $reference $name]} { lappend extra $name }
        }
        set figure "[dict size $pins] pins"
        if {[llength $missing]} { append figure ", missing [sample $missing]" }
        if {[llength $extra]}   { append figure ", extra [sample $extra]" }
        if {[llength $turned]}  { append figure ", direction [sample $turned]" }
        record pins_$view [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
            $figure "the netlist's [dict size $reference] ports and directions"
    }

    set supply_pass [expr {[dict size $supplies] == 2 && [dict exists $supplies VDD] && [dict exists $supplies VSS]
                           && [dict get $supplies VDD] eq "POWER" && [dict get $supplies VSS] eq "GROUND"}]
    record supply_pins $supply_pass [expr {[dict size $supplies] ? $supplies : "none"}] "VDD power, VSS ground"

    # --------------------------------------------------------------------------
    # Keep-out
    # --------------------------------------------------------------------------

    # Size of the keep-out, from the flow's settings files, a later file's
    # over an earlier
    set keepout_um ""
    foreach path $::env(VIEWS_CONFIG) {
        set config [open $path]
        foreach line [split [read $config] "\n"] {
            regexp {^\s*export\s+DSU_KEEPOUT\s*\??=\s*(\S+)} $line -> keepout_um
        }
        close $config
    }
    if {$keepout_um eq ""} {
        puts "views_check: FAIL, $::env(VIEWS_CONFIG) sets no DSU_KEEPOUT"
        exit 1
    }

    set width  [$master getWidth]
    set height [$master getHeight]
    set side   [ord::microns_to_dbu $keepout_um]
    set keep_x1 [expr {$width - $side}]
    set keep_y1 [expr {$height - $side}]
    set keep_label [format "%.2f, %.2f to the north-east corner" \
        [ord::dbu_to_microns $keep_x1] [ord::dbu_to_microns $keep_y1]]

    # No signal pin touches the keep-out, and a supply pin crosses it only
    # above M3 and without reaching the macro's edge.
    set touching {}
    foreach mterm [$master getMTerms] {
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set on_edge [expr {([$box yMax] >= $height && [$box xMax] > $keep_x1)
                                   || ([$box xMax] >= $width && [$box yMax] > $keep_y1)}]
                set inside [overlaps $box $keep_x1 $keep_y1 $width $height]
                if {$on_edge || ($inside && (!$supply || $layer in {M1 M2 M3}))} {
                    lappend touching "[$mterm getName]:$layer"
                }
            }
        }
    }
    record keepout_pins [expr {![llength $touching]}] \
        [expr {[llength $touching] ? "[llength $touching] on it: [sample $touching]" : "none"}] \
        "no pin on its edges or below M4 over it"

    # Obstructions of the lower layers stop at the keep-out, but cover the rest.
    set free_layers {M1 M2 M3 V1 V2}
    set blocked {}
    set elsewhere {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $free_layers} continue
        if {[overlaps $box $keep_x1 $keep_y1 $width $height]} {
            lappend blocked "[$layer getName]:[ord::dbu_to_microns [$box xMin]],[ord::dbu_to_microns [$box yMin]]"
        } else {
            dict incr elsewhere [$layer getName]
        }
    }
    set unobstructed {}
    foreach layer {M1 M2 M3} {
        if {![dict exists $elsewhere $layer]} { lappend unobstructed $layer }
    }
    record keepout_layers [expr {![llength $blocked]}] \
        [expr {[llength $blocked] ? "[llength $blocked] on it: [sample $blocked]" : "M1 to M3 free"}] \
        "no M1 to M3 obstruction over $keep_label"
    record obstructions [expr {![llength $unobstructed]}] \
        [expr {[llength $unobstructed] ? "none on $unobstructed" : $elsewhere}] "M1 to M3 obstructed outside the keep-out"

    verdict "the LEF, the netlist and the four models in $views"
    exit
}

# ------------------------------------------------------------------------------
# Model in the wrapper, one corner and mode
# ------------------------------------------------------------------------------

set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set kit_corner [dict get {slow SS fast FF} $corner]
set library dsu_$corner
if {$mode ne "func"} {
    set library dsu_${mode}_$corner
}

read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
read_liberty $views/$library.lib
if {![llength [get_libs -quiet $library]]} {
    puts "views_check: FAIL, $views/$library.lib holds no library $library"
    exit 1
}
read_verilog $::env(VIEWS_WRAPPER)
link_design dsu_wrapper

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [get_clocks clk]

# ------------------------------------------------------------------------------
# Insertion delay of the model
# ------------------------------------------------------------------------------

# The model gives the earliest and the latest arrival at its clock sinks,
# which add to the wrapper's own latency up to the macro's clock pin. Its
# earliest sinks are clock gates, which lie ahead of their flip-flops, so the
# midway point reads well below the port registers' arrival. The chip tree
# balances to sign-off's mean arrival at the port registers instead, as the
# integration notes say, and the partners' clock takes that as its late
# latency. Sign-off's mean carries the late derate of 5%, so the early
# latency is scaled by 0.95 / 1.05.
with_output_to_variable inside_text { report_clock_latency -clocks clk -include_internal_latency -digits 2 }
with_output_to_variable pin_text { report_clock_latency -clocks clk -digits 2 }
set total {rise -> rise.*?\n---+\n\s*([-\d.]+)\s+([-\d.]+)\s+latency}
if {![regexp $total $inside_text -> earliest latest] || ![regexp $total $pin_text -> pin_early pin_late]} {
    puts $inside_text
    puts "views_check: FAIL, the model of $corner gives no insertion delay for clk"
    exit 1
}
set midway [expr {($earliest + $latest) / 2.0}]

package require json
set summary $::env(VIEWS_SIGNOFF)/report.json
set clock_item "port_skew/$mode/$kit_corner/clk"
set mean_arrival ""
if {[file readable $summary]} {
    set channel [open $summary]
    set summary_dict [json::json2dict [read $channel]]
    close $channel
    if {[dict exists $summary_dict checks clocks items]} {
        foreach item [dict get $summary_dict checks clocks items] {
            if {[dict get $item name] eq $clock_item} {
                regexp {mean ([-\d.]+)} [dict get $item text] -> mean_arrival
            }
        }
    }
}
if {$mean_arrival eq ""} {
    puts "views_check: FAIL, $summary gives no mean arrival under $clock_item"
    exit 1
}
set insertion [expr {1000.0 * $mean_arrival}]
set partner_early [expr {0.95 / 1.05 * $insertion}]
set partner_late  $insertion
set_clock_latency -source -early $partner_early [get_clocks partner]
set_clock_latency -source -late  $partner_late  [get_clocks partner]

puts ""
puts [format "insertion delay %s %s: clock pin %.1f to %.1f ps, sinks %.1f to %.1f ps, midway %.1f ps, sign-off's mean %.1f ps" \
    $mode $corner $pin_early $pin_late $earliest $latest $midway $insertion]
record insertion_delay [expr {$earliest > $pin_late && $latest >= $earliest && $insertion >= $earliest && $insertion <= $latest}] \
    [format "%.1f to %.1f ps, sign-off's mean %.1f ps" $earliest $latest $insertion] "mean within the model's range"

# ------------------------------------------------------------------------------
# Port slacks by group
# ------------------------------------------------------------------------------

set groups {
    descriptor_in  {in  {desc_valid desc_data[*] cpl_ready}}
    completion_out {out {desc_ready cpl_valid cpl_data[*]}}
    operand_in     {in  {opa_valid opa_data[*] opb_valid opb_data[*] st_ready}}
    store_out      {out {opa_ready opb_ready st_valid st_data[*] st_mask[*] st_last}}
    reset_in       {in  {rst_n}}
    scan_in        {in  {scan_in[*]}}
    scan_out       {out {scan_out[*]}}
}

set model {}
dict for {group spec} $groups {
    lassign $spec way patterns
    set ports [get_ports $patterns]
    set figure {}
    set slacks {}
    foreach delay {max min} {
        set direction [expr {$way eq "in" ? "-from" : "-to"}]
        set end [expr {$way eq "in" ? "startpoint" : "endpoint"}]
        set slack ""
        foreach path [find_timing_paths $direction $ports -path_delay $delay] {
            set value [get_property $path slack]
            if {$slack ne "" && $value >= $slack} continue
            set slack $value
            set port [get_full_name [get_property $path $end]]
        }
        if {$slack eq ""} break
        set check [dict get {max setup min hold} $delay]
        lappend figure [format "%s %.1f ps at %s" $check $slack $port]
        lappend slacks $slack
        dict set model $group $check [list $slack $port]
    }
    if {[llength $figure] < 2} {
        record $group 0 "no timed path" "setup and hold slack >= 0"
        continue
    }
    record $group [expr {[tcl::mathfunc::min {*}$slacks] >= 0}] [join $figure ", "] "setup and hold slack >= 0"
}

# Every port of the wrapper but the clock and the mode pin is timed. Bits
# 127 to 61 of a descriptor are ignored by the unit and left unread, so the
# model has no arc from them.
set ignored {clk scan_en}
for {set bit 61} {$bit <= 127} {incr bit} {
    lappend ignored "desc_data\[$bit\]"
}
set untimed {}
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $ignored} continue
    if {![llength [find_timing_paths -from $port -path_delay max]]} { lappend untimed $name }
}
foreach port [get_ports * -filter "direction == output"] {
    if {![llength [find_timing_paths -to $port -path_delay max]]} { lappend untimed [get_full_name $port] }
}
record timed_ports [expr {![llength $untimed]}] \
    [expr {[llength $untimed] ? "[llength $untimed] untimed [sample $untimed]" : "all"}] "every port but clk, scan_en, desc_data[127:61]"

# ------------------------------------------------------------------------------
# Port slacks against sign-off
# ------------------------------------------------------------------------------

# Sign-off's run must be of the same layout. Its report gives the checksum of
# every file it read by its path from the project, the LEF of make views
# among them.
set read_lef ""
if {[file readable $summary]} {
    set channel [open $summary]
    set inputs [dict get [json::json2dict [read $channel]] inputs]
    close $channel
    if {[dict exists $inputs $views/dsu.lef]} {
        set read_lef [dict get $inputs $views/dsu.lef]
    }
}
set lef_sum [lindex [exec sha256sum $views/dsu.lef] 0]
if {$read_lef eq ""} {
    set figure "no LEF in $summary"
} elseif {$read_lef ne $lef_sum} {
    set figure "sign-off read LEF [string range $read_lef 0 11]"
} else {
    set figure "same LEF [string range $lef_sum 0 11]"
}
record signoff_layout [expr {$read_lef eq $lef_sum}] $figure "sign-off's run read this LEF"

# Sign-off's timing report has a slack line for the worst path of each
# endpoint, with the slack in ns, the endpoint and the startpoint. An input's
# figure is the worst line that starts at it, and an output's the worst line
# that ends at it.
set report $::env(VIEWS_SIGNOFF)/timing/$mode/$kit_corner/sta.tsv
set signoff {}
set lines 0
if {[file readable $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![string match "slack\t*" $line]} continue
        lassign [split $line "\t"] - - check - slack endpoint startpoint
        if {![string is double -strict $slack]} {
            puts "views_check: FAIL, $report has an unread slack line: $line"
            exit 1
        }
        incr lines
        set port [expr {[string match "output *" $check] ? $endpoint : $startpoint}]
        set check [lindex $check end]
        set slack [expr {$slack * 1000.0}]
        if {![dict exists $signoff $port $check] || $slack < [dict get $signoff $port $check]} {
            dict set signoff $port $check $slack
        }
    }
    close $channel
}
set figure [expr {[file readable $report] ? "$lines slack lines" : "can't be read"}]
record signoff_report [expr {$lines > 0}] $figure "slack lines in $report"

# The hold slack of the model may read at most 5 ps better than sign-off's,
# since a better figure hides hold misses at the macro's ports from the chip.
set hold_margin 5.0

puts ""
puts "port slacks of $library against sign-off's $mode mode at $kit_corner, ps"
puts [format "%-16s %-6s %8s %8s %7s  %-16s %s" group check model signoff diff "model port" "sign-off port"]
set missing {}
set optimistic {}
dict for {group spec} $groups {
    set ports [lmap port [get_ports [lindex $spec 1]] { get_full_name $port }]
    foreach check {setup hold} {
        set worst ""
        foreach port $ports {
            if {![dict exists $signoff $port $check]} continue
            set slack [dict get $signoff $port $check]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_port $port
            }
        }
        if {$worst eq "" || ![dict exists $model $group $check]} {
            lappend missing $group:$check
            continue
        }
        lassign [dict get $model $group $check] slack port
        set difference [expr {$slack - $worst}]
        puts [format "%-16s %-6s %8.1f %8.1f %+7.1f  %-16s %s" $group $check $slack $worst $difference $port $worst_port]
        if {$check eq "hold" && $difference > $hold_margin} {
            lappend optimistic [format "%s %+.1f" $group $difference]
        }
    }
}
record signoff_figures [expr {$lines > 0 && ![llength $missing]}] \
    [expr {[llength $missing] ? "none for [sample $missing]" : "every group"}] "setup and hold of every group in both"
if {$lines == 0 || [llength $missing]} {
    set figure "not compared"
} elseif {[llength $optimistic]} {
    set figure [join $optimistic ", "]
} else {
    set figure "none over"
}
record hold_against_signoff [expr {$figure eq "none over"}] $figure "model at most $hold_margin ps above sign-off"

verdict "the model $library in [file tail $::env(VIEWS_WRAPPER)]"
