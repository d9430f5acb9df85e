# ==============================================================================
# config.mk  Layout settings of the DSU by stage of the flow
# ==============================================================================

export DESIGN_NAME     = dsu
export DESIGN_NICKNAME = dsu
export PLATFORM        = asap7
export FLOW_VARIANT   ?= base

DSU_HOME := $(abspath $(dir $(DESIGN_CONFIG))..)
export DSU_FLOW_DIR = $(DSU_HOME)/flow
export DSU_SDC      = $(DSU_HOME)/constraints/flow.sdc
export SDC_FILE     = $(DSU_SDC)

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT comes first, so that ties, taps, fill and hold buffers are LVT cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

DSU_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(DSU_SRAM_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(DSU_SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(DSU_SRAM_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# The platform's list, flip-flops without a scan twin, latches, and flip-flops
# of the other flavors. Every flop is built LVT, and the timing ECO raises
# those with slack to RVT once the layout is routed. The platform sets this
# list after the design, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
                                 DFF*_R DFF*_SL

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of 141.48 x 89.1 um (2620 sites by 330 rows) inside a margin of four
# rows, a die of 1.57:1. It is sized from the routed utilization of the last
# full pass for 50 % (the outline run record). 141.48 um was the widest core
# at which the grid of release 1.0, with straps 10.8 um apart, put two straps
# over the east memories. The grid now takes its phase from the memories.
export DIE_AREA  = 0 0 143.64 91.26
export CORE_AREA = 1.08 1.08 142.56 90.18

# North-east keep-out of the die, in um
export DSU_KEEPOUT = 15.0

# Density of the register file's fence against that of the whole core
export DSU_RF_DENSITY = 0.85

export PRE_FLOORPLAN_TCL   = $(DSU_FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL  = $(DSU_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DSU_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(DSU_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(DSU_FLOW_DIR)/grid_check.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62

# Every pin keeps release 1.3's shape. The hook places and fixes each port
# from the plan, so the pin placer that follows it finds none to place.
export DSU_PIN_PLAN          = $(DSU_FLOW_DIR)/pin_plan.csv
export PRE_IO_PLACEMENT_TCL  = $(DSU_FLOW_DIR)/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export POST_GLOBAL_PLACE_TCL = $(DSU_FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL       = $(DSU_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(DSU_FLOW_DIR)/place_checks.tcl

# Spare cells at each place of a staggered lattice over the rows, MASTER:COUNT.
# Every logic cell must have a free spare of each kind within the distance,
# in um between cell centres along x and y (the specification derives it).
# The lattice pitch in x and y is in um.
export DSU_SPARE_CELLS    = SDFHx1_ASAP7_75t_R:1 INVx2_ASAP7_75t_R:1 BUFx4f_ASAP7_75t_R:1 \
                            NAND2x2_ASAP7_75t_R:1 NOR2x1_ASAP7_75t_R:1 AOI21x1_ASAP7_75t_R:1 \
                            XOR2x2_ASAP7_75t_R:1 AO32x2_ASAP7_75t_R:1
export DSU_SPARE_DISTANCE = 20.0
export DSU_SPARE_PITCH    = 26.0 20.0

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# Repair after the tree runs in the hook, once the constraints have been read
# again against the tree's arrivals.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DSU_FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# Delay cells that the repair after the tree and the ECO free for hold
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Setup slack that hold repair after the tree and on the global routes leaves
# on the paths through its cells, in ps: the ECO's setup margin of 40 ps and
# the SS delay of one delay cell at a memory input, about 85 ps
export DSU_HOLD_SETUP_MARGIN ?= 125

# Lead of the stream SRAMs' clock pins at FF, in ps, on top of the tree's own
export DSU_SRAM_CLOCK_LEAD   ?= 20

# Each stream SRAM clock buffer stands on the way from its tap's driver to the
# memory's gate, so that the two drive the long wire in two parts. Beside the
# tap, the tree's smallest buffer drove the whole wire, and with the derated
# hold check the stream SRAM inputs took 146 delay cells.
export DSU_SRAM_CLOCK_TAP    ?= split

# The tree is built of LVT buffers, as are the flip-flops.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Repair on the global routes runs in the hook, so that hold repair keeps
# DSU_HOLD_SETUP_MARGIN as after the tree.
export SKIP_INCREMENTAL_REPAIR ?= 1
export PRE_GLOBAL_ROUTE_TCL    = $(DSU_FLOW_DIR)/route_repair.tcl

# With 1, hold repair on the global routes pads only the endpoints that miss
# HOLD_SLACK_MARGIN, as the timing ECO's does, and keeps no slack in hand at
# those that meet it. With 0 it pads those too.
export DSU_HOLD_MISSED_ONLY ?= 0

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(DSU_FLOW_DIR)/final_report.tcl

# ------------------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------------------

# Hold is kept 10 ps above zero at both corners, because sign-off's
# extraction reads a few picoseconds off the flow's own, and flat timing of
# the chip reads a block's hold up to 6 ps worse than the block alone. Setup
# is kept at the 40 ps that release 1.0 signed off with, so that a change
# elsewhere in the layout does not use it up. The spare cells had taken it
# to 34.4 ps, and one change of threshold voltage gave it back.
export ECO_SETUP_MARGIN ?= 40
export ECO_HOLD_MARGIN  ?= 10

# A change of threshold keeps the setup margin plus a guard band of 10 ps
# on every path through the cell. The band covers the nets that the repair
# routes again after the swaps are timed, which the timing of the swaps sees
# without their new wires (the threshold voltage plan in the specification).
export ECO_VT_GUARD  ?= 10

# own: swap by slack in flow/eco.tcl; router: the router's power recovery
export ECO_VT_METHOD ?= own

# 1: the setup repair changes thresholds only, so that no wire moves
export ECO_FLAVORS_ONLY ?= 0
