# ==============================================================================
# func.sdc  Functional mode at 800 MHz
# ==============================================================================

set clock_period 1250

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
