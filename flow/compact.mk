# ==============================================================================
# compact.mk  Layout settings of the compact DSU derivative
# ==============================================================================

# The compact derivative is a second layout of the same netlist, in at most
# four fifths of the frozen die. Every setting not given here is release
# 1.6's (flow/config.mk). The figures are derived in the specification,
# section Compact derivative.
include $(dir $(DESIGN_CONFIG))config.mk

export FLOW_VARIANT ?= compact

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of 127.224 x 78.84 um (2,356 sites by 292 rows) inside the same margin
# of four rows, a die of 129.384 x 81.0 um (10,480.1 um2, 1.597:1)
export DIE_AREA  = 0 0 129.384 81.0
export CORE_AREA = 1.08 1.08 128.304 79.92

# The stream pairs and the high result SRAM in a north row under their pins,
# the low result SRAM against the east edge directly below the keep-out.
# Each memory keeps the offset of release 1.6's places from the M5 tracks.
# At another offset the router's M4 access to the pins of A high came too
# close to the memory's own supply stripes (run record "Compact derivative").
export DSU_MACRO_PLACES = a_low:1.080:46.272:MY    a_high:29.688:46.272:R0 \
                          b_low:40.488:46.272:MY   b_high:78.024:46.272:R0 \
                          r_high:104.328:46.272:R0 r_low:119.944:31.296:R0

# The register file's fence, 2.4 times as wide as high, so that the adder and
# the MAC keep a band on its south side in the lower core
export DSU_RF_ASPECT = 2.4
export DSU_RF_BAND   = 36.0

# Routed utilization, in %, that the floorplan check holds the layout to
export DSU_UTILIZATION = 62 68

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.72
export DSU_PIN_PLAN  = $(DSU_FLOW_DIR)/pin_plan_compact.csv
