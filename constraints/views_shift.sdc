# ==============================================================================
# views_shift.sdc  Shift mode for the block's timing views
# ==============================================================================

set clock_period 10000

source constraints/clock.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The chains shift on every clock in this mode.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

# No driving cell is set, because the timing model would count its delay
# into every arc from an input, the clock's insertion delay too. The top
# that places the block times its own drivers.
set_load 4 [all_outputs]

source constraints/shift_ports.sdc
