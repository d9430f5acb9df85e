# ==============================================================================
# fast.mk  Layout settings of the DSU's 1 GHz grade
# ==============================================================================

# The 1 GHz grade is a third layout of release 1.6's RTL, synthesized and
# built at 1000 ps, in release 1.6's outline with its pins. Every setting not
# given here is release 1.6's (flow/config.mk). The figures are derived in the
# specification, section 1 GHz grade.
include $(dir $(DESIGN_CONFIG))config.mk

export FLOW_VARIANT ?= fast

# The layout constraints at 1000 ps
export DSU_SDC  = $(DSU_HOME)/constraints/flow_1000.sdc
export SDC_FILE = $(DSU_SDC)

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The stream SRAMs' hold check is 55 ps with the derate, 5 ps more than the
# view's, and with a lead of 20 ps the A pair's read addresses took 14 delay
# cells, so the pins lead by 25 ps at FF.
export DSU_SRAM_CLOCK_LEAD = 25

# Setup slack that hold repair leaves on the paths through its cells: the
# grade's ECO margin of 20 ps and the SS delay of one delay cell at a memory
# input, about 85 ps
export DSU_HOLD_SETUP_MARGIN = 105

# Hold repair on the global routes pads only the endpoints that miss the
# margin. Padding the endpoints that met it added about 470 hold cells
# (34 um2), which took the routed utilization over 52 % (the 1 GHz grade's
# run record); the timing ECO repairs hold against sign-off's extraction.
export DSU_HOLD_MISSED_ONLY = 1

# ------------------------------------------------------------------------------
# Threshold voltage plan
# ------------------------------------------------------------------------------

# Flip-flops may take SLVT where the setup repair needs it at 1 GHz.
export DSU_FLOP_FLAVORS = R L SL

# ------------------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------------------

# The grade keeps 20 ps of setup slack at SS for later ECOs. The repair aims
# 3 ps further, since the router's timer reads the worst port paths up to
# 2.4 ps better than sign-off (design review, M3).
export ECO_SETUP_MARGIN = 23

# The port delays count from the clock leaf of one reference register, so
# the cells on that leaf keep their flavor through the threshold swaps.
export ECO_VT_KEEP_REFERENCE = 1
