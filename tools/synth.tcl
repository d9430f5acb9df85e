# ==============================================================================
# synth.tcl  gatesyn script for the DSU netlist of the layout flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow standard-cell views come first, since the first library sets the
# time unit, and the register file's view last.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
read_liberty $::env(SYNTH_MACRO_LIBS)

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top dsu {*}$::env(SYNTH_RTL)

# Registers keep their names and stay even where they are equal or constant
# from reset on, so that sign-off's register-by-register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# The register file stays a module of its own so that its cells carry the
# u_rf prefix that the floorplan's fence selects by.
set_keep_hierarchy dsu_rf

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Paths between registers are built 5 % longer than the layout's own derate,
# as room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -effort high -stages $::env(SYNTH_STAGES)

report_results
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/estimate.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.txt
write_register_record $::env(SYNTH_REPORTS)/registers.tsv
write_netlist -flat -paths $::env(SYNTH_NETLIST)
