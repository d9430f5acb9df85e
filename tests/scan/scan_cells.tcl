# ==============================================================================
# scan_cells.tcl  Behavioural cell models from the kit's Liberty
# ==============================================================================

# Run as: yosys -c scan_cells.tcl -- OUTPUT.v LIBERTY...
# Without -lib, read_liberty turns each cell's functions and ff groups into
# logic. The clock gates are described by a statetable, which it skips with
# -ignore_miss_func, so they need a model of their own.

if {[llength $argv] < 2} {
    error "usage: scan_cells.tcl OUTPUT.v LIBERTY..."
}
set liberty_files [lassign $argv output]

foreach liberty $liberty_files {
    if {![file readable $liberty]} {
        error "scan_cells: no Liberty file $liberty"
    }
    yosys read_liberty -ignore_miss_func $liberty
}

yosys write_verilog -noattr $output
