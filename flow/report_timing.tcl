# ==============================================================================
# report_timing.tcl  Functional timing of a saved stage at one corner
# ==============================================================================

# One corner a session, as sign-off times it: setup at the slow corner, hold
# at the fast one.
set corner $::env(REPORT_CORNER)
set stage  [file rootname $::env(REPORT_ODB)]
set report $::env(REPORTS_DIR)/timing_${stage}_$corner.txt

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

# After the tree the port budgets count from its mean arrival.
set tree [expr {[llength [get_cells -quiet -filter "ref_name =~ BUF*" clkbuf*]] > 0}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree} {
    set_propagated_clock [all_clocks]
}
# Parasitics: extracted once routed, else estimated from the routes or the
# placement.
if {[regexp {^(5_2|5_3|5_route|6_)} $stage]} {
    set spef $::env(RESULTS_DIR)/${stage}_$corner.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set out [open $report w]
puts $out "$stage, $corner corner, functional mode, [expr {$tree ? "propagated" : "ideal"}] clock"
close $out

if {$corner eq "slow"} {
    report_worst_slack -max >> $report
    report_tns >> $report
    report_checks -path_delay max -group_path_count 40 -format end >> $report
    report_checks -path_delay max -group_path_count 8 -fields {fanout cap slew} -digits 1 >> $report
} else {
    report_worst_slack -min >> $report
    report_checks -path_delay min -group_path_count 40 -format end >> $report
    report_checks -path_delay min -group_path_count 4 -digits 1 >> $report
}
