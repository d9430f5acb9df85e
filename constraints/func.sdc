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

source constraints/func_ports.sdc
