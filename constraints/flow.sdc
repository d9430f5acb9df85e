# ==============================================================================
# flow.sdc  Layout constraints covering both modes
# ==============================================================================

# The layout is built at the 900 MHz grade's period, and the same layout is
# signed off at both grades.
set clock_period 1111

source constraints/clock.sdc

# scan_en is left free here, unlike in the functional mode, so that the layout
# repairs hold on the shift paths and buffers the scan enable at full speed.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source constraints/func_ports.sdc
