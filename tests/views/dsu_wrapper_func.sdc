# ==============================================================================
# dsu_wrapper_func.sdc  Functional budgets around the macro's timing model
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]

# The partners' registers. The chip tree clocks them at the mean arrival
# inside the macro, so the check gives this clock the model's insertion delay
# as its latency.
create_clock -name partner -period 1111

set_clock_uncertainty -setup 35 [get_clocks {clk partner}]
set_clock_uncertainty -hold  10 [get_clocks {clk partner}]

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

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Reset, west
set_input_delay -clock partner -max 680 [get_ports rst_n]
set_input_delay -clock partner -min 0   [get_ports rst_n]

# Descriptor and completion, west
set west_inputs  [get_ports {desc_valid desc_data[*] cpl_ready}]
set west_outputs [get_ports {desc_ready cpl_valid cpl_data[*]}]
set_input_delay  -clock partner -max 680 $west_inputs
set_input_delay  -clock partner -min 0   $west_inputs
set_output_delay -clock partner -max 650 $west_outputs
set_output_delay -clock partner -min 0   $west_outputs

# Operand returns and store, north
set north_inputs  [get_ports {opa_valid opa_data[*] opb_valid opb_data[*] st_ready}]
set north_outputs [get_ports {opa_ready opb_ready st_valid st_data[*] st_mask[*] st_last}]
set_input_delay  -clock partner -max 500 $north_inputs
set_input_delay  -clock partner -min 0   $north_inputs
set_output_delay -clock partner -max 500 $north_outputs
set_output_delay -clock partner -min 0   $north_outputs

# Scan, south
set south_inputs  [get_ports {scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]
set_input_delay  -clock partner -max 680 $south_inputs
set_input_delay  -clock partner -min 0   $south_inputs
set_output_delay -clock partner -max 650 $south_outputs
set_output_delay -clock partner -min 0   $south_outputs
