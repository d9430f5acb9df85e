# ==============================================================================
# dsu_wrapper_shift.sdc  Shift mode budgets around the macro's timing model
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# The registers outside the macro that drive and capture its ports. The
# chip tree clocks them at the mean arrival inside the macro, so the check
# gives this clock the model's insertion delay as its latency.
create_clock -name partner -period 10000

set_clock_uncertainty -setup 35 [get_clocks {clk partner}]
set_clock_uncertainty -hold  10 [get_clocks {clk partner}]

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
# Port budgets
# ------------------------------------------------------------------------------

# The shift budget is the same on every port.
set inputs [all_inputs -no_clocks]
set_input_delay  -clock partner -max 4000 $inputs
set_input_delay  -clock partner -min 0    $inputs
set_output_delay -clock partner -max 4000 [all_outputs]
set_output_delay -clock partner -min 0    [all_outputs]
