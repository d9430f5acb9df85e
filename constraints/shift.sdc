# ==============================================================================
# shift.sdc  Scan shift mode at 100 MHz
# ==============================================================================

set clock_period 10000

source constraints/clock.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The chains shift on every clock in this mode.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source constraints/shift_ports.sdc
