# ==============================================================================
# views_func.sdc  Functional mode for the block's timing views
# ==============================================================================

set clock_period $::env(DSU_PERIOD_PS)

source constraints/clock.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

# No driving cell is set, because the timing model would count its delay
# into every arc from an input, the clock's insertion delay too. The top
# that places the block times its own drivers.
set_load 4 [all_outputs]

source constraints/func_ports.sdc
