# ==============================================================================
# func_ports.sdc  Functional port budgets by interface
# ==============================================================================

# ------------------------------------------------------------------------------
# Budgets from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, west
set_input_delay {*}$outside -max 680 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Descriptor and completion, west
set west_inputs  [get_ports {desc_valid desc_data[*] cpl_ready}]
set west_outputs [get_ports {desc_ready cpl_valid cpl_data[*]}]
set_input_delay  {*}$outside -max 680 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs
set_output_delay {*}$outside -max 650 $west_outputs
set_output_delay {*}$outside -min 0   $west_outputs

# Operand returns and store, north
set north_inputs  [get_ports {opa_valid opa_data[*] opb_valid opb_data[*] st_ready}]
set north_outputs [get_ports {opa_ready opb_ready st_valid st_data[*] st_mask[*] st_last}]
set_input_delay  {*}$outside -max 500 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 500 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# Scan, south
set south_inputs  [get_ports {scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 680 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max 650 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs
