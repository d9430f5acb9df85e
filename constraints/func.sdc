# ==============================================================================
# func.sdc  Functional mode of both speed grades
# ==============================================================================

# The grade's period in ps, 1250 at 800 MHz or 1111 at 900 MHz, is given by
# the sign-off configuration (DSU_PERIOD_PS) or by the make target that reads
# this file. Without it the file stops, so that no grade is timed by default.
if {![info exists ::env(DSU_PERIOD_PS)]} {
    error "func.sdc: DSU_PERIOD_PS is not set"
}
set clock_period $::env(DSU_PERIOD_PS)

source constraints/clock.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source constraints/func_ports.sdc
