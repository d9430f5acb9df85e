# ==============================================================================
# flow.sdc  Layout constraints covering both modes
# ==============================================================================

set clock_period 1250

source constraints/clock.sdc

# scan_en is left free here, unlike in the functional mode, so that the layout
# repairs hold on the shift paths and buffers the scan enable at full speed.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source constraints/func_ports.sdc
