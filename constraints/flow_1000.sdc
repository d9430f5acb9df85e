# ==============================================================================
# flow_1000.sdc  Layout constraints of the 1 GHz grade's layout, both modes
# ==============================================================================

# The 1 GHz grade's layout is synthesized and built at 1000 ps. Every other
# constraint is that of the layout of releases 1.6 and 1.7 (flow.sdc): the
# port delays are absolute, so the descriptor and completion ports keep 320
# and 350 ps inside the macro at this period.
set clock_period 1000

source constraints/clock.sdc

# scan_en is left free here, unlike in the functional mode, so that the layout
# repairs hold on the shift paths and buffers the scan enable at full speed.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source constraints/func_ports.sdc

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The scan enable is held at 0 in the functional mode and timed at 100 MHz in
# the shift mode, so its full-speed budget here is the layout's own. It keeps
# the 431 ps inside the macro that the layout of the 900 MHz grade gives it
# (1111 less 680 ps) for the tree to its 5,753 pins. At 320 ps, the repair
# after the clock tree found the scan enable paths out of reach and took back
# every change, the functional paths' included (the 1 GHz grade's run record).
set_input_delay {*}$outside -max 569 [get_ports scan_en]
