# ==============================================================================
# shift_ports.sdc  Shift mode port budgets
# ==============================================================================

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
