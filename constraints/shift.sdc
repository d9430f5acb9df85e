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

# ------------------------------------------------------------------------------
# Budgets from the mean clock arrival
# ------------------------------------------------------------------------------

# The tester's shift budget is the same on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
