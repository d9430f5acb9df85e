# ==============================================================================
# flow.sdc  Layout constraints covering both modes
# ==============================================================================

set clock_period 1250

source constraints/clock.sdc

# scan_en is left free here, unlike in the functional mode, so that the layout
# repairs hold on the shift paths and buffers the scan enable at full speed.

source constraints/func_ports.sdc
