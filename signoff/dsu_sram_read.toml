# ==============================================================================
# dsu_sram_read.toml  Sign-off of the SRAM read ECO on release 1.1
# ==============================================================================

include = "signoff/dsu.limits.toml"
design  = "build/eco/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Layout outputs
# ------------------------------------------------------------------------------

# The ECO stage writes the variant sram_read, and a timing round on
# sign-off's extraction of it writes the final layout, sram_read_eco.
[vars]
layout = "sram_read_eco"

[files]
synth = "build/eco/synth/dsu.v"
def   = "build/flow/results/asap7/dsu/$layout/6_final.def"
gds   = "build/flow/results/asap7/dsu/$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The kit's model of this register file has other ports than its LEF. The
# bench's own model is the strict one of the patched copy.
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/source/tb/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

# Bits 127 to 61 of a descriptor are the load-store unit's addressing and
# reserved bits, which the interface specification has the unit ignore.
[[allow]]
what   = "unread_input"
names  = [
          "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]",
          "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]",
          "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]",
          "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]",
          "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]",
          "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]",
          "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]",
          "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]",
          "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]",
          "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]",
          "desc_data[101]", "desc_data[102]", "desc_data[103]",
          "desc_data[104]", "desc_data[105]", "desc_data[106]",
          "desc_data[107]", "desc_data[108]", "desc_data[109]",
          "desc_data[110]", "desc_data[111]", "desc_data[112]",
          "desc_data[113]", "desc_data[114]", "desc_data[115]",
          "desc_data[116]", "desc_data[117]", "desc_data[118]",
          "desc_data[119]", "desc_data[120]", "desc_data[121]",
          "desc_data[122]", "desc_data[123]", "desc_data[124]",
          "desc_data[125]", "desc_data[126]", "desc_data[127]"
]
reason = "descriptor bits that the interface specification defines as ignored by the unit"

# ------------------------------------------------------------------------------
# Changes against release 1.1
# ------------------------------------------------------------------------------

# The ECO adds cells to release 1.1's routed layout and moves no cell of it.
# The cells removed are the gates of the old read cones that drive nothing
# once the new cones are in place, as the ECO stage's report lists them. The
# clock sinks added are the 35 new flops, which join leaf nets of the
# existing tree.
[frozen]
start  = "build/flow/results/asap7/dsu/base_eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          "u_seq.a_last_*", "u_seq.b_last_*", "u_rbuf.last_address*",
          "_27872_", "_28017_", "rebuffer2045", "rebuffer2046", "rebuffer2047",
          "rebuffer2048", "rebuffer2949", "rebuffer2987", "rebuffer2988"
]
reason = """the new flops of the patch are clock sinks on existing leaves, and the old read gates that drive nothing after the patch are removed"""

# Bounds from the ECO's plan: 35 flops and about 210 gates of the patched
# netlist's cones of the 48 SRAM read pins and the new flops, up to 100
# repair buffers, about 10 dead gates, no cell of release 1.1 resized or
# moved, and the nets of the new and removed cells with their neighbours
# routed again.
[[goal]]
figure = "cells_added"
max    = 350

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1000

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make views writes these from the ECO's layout, and make signoff runs it
# ahead of this configuration's sign-off. Release 1.1's views are those of
# its own commit.
[[rebuilt]]
committed = "views/dsu.lef"
built     = "build/views/dsu.lef"

[[rebuilt]]
committed = "views/dsu_slow.lib"
built     = "build/views/dsu_slow.lib"

[[rebuilt]]
committed = "views/dsu_fast.lib"
built     = "build/views/dsu_fast.lib"

[[rebuilt]]
committed = "views/dsu_shift_slow.lib"
built     = "build/views/dsu_shift_slow.lib"

[[rebuilt]]
committed = "views/dsu_shift_fast.lib"
built     = "build/views/dsu_shift_fast.lib"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Release 1.1's read logic with the strict SRAM model. Its stream reads and
# drain rely on read data holding while the read enable is low, so the runs
# with freezes and store pauses must fail.
[[fault]]
name  = "release_1_1_reads"
build = "make eco-source && cp rtl/dsu_seq.sv rtl/dsu_result_buf.sv build/eco/source/rtl/"
fails = "bench"

# The project's own checks of the ECO's layout and patched RTL, each with a
# fault planted in sign-off's copy. The layout's faults are planted at a
# release only.

[[fault]]
name    = "keepout_cell"
build   = "tclsh tests/faults/keepout_cell.tcl build/flow/results/asap7/dsu/sram_read_eco/6_final.def"
command = "make check-floorplan-routed ROUTED_DEF=build/flow/results/asap7/dsu/sram_read_eco/6_final.def"
says    = "keepout_cells            FAIL"
needs   = ["build/flow/results/asap7/dsu/sram_read_eco/6_final.def"]
release = true

[[fault]]
name    = "pin_edge"
build   = "tclsh tests/faults/pin_edge.tcl build/flow/results/asap7/dsu/sram_read_eco/6_final.def"
command = "make check-floorplan-routed ROUTED_DEF=build/flow/results/asap7/dsu/sram_read_eco/6_final.def"
says    = "misplaced desc_valid"
needs   = ["build/flow/results/asap7/dsu/sram_read_eco/6_final.def"]
release = true

[[fault]]
name    = "fence_cell"
build   = "tclsh tests/faults/fence_cell.tcl build/flow/results/asap7/dsu/sram_read_eco/6_final.def"
command = "make check-floorplan-routed ROUTED_DEF=build/flow/results/asap7/dsu/sram_read_eco/6_final.def"
says    = "rf_fence                 FAIL"
needs   = ["build/flow/results/asap7/dsu/sram_read_eco/6_final.def"]
release = true

[[fault]]
name    = "spare_group"
build   = "tclsh tests/faults/spare_group.tcl build/flow/results/asap7/dsu/sram_read_eco/6_final.def"
command = "make check-floorplan-routed ROUTED_DEF=build/flow/results/asap7/dsu/sram_read_eco/6_final.def"
says    = "pack missing"
needs   = ["build/flow/results/asap7/dsu/sram_read_eco/6_final.def"]
release = true

[[fault]]
name    = "scan_def_swap"
build   = "tclsh tests/faults/scan_def_swap.tcl build/flow/results/asap7/dsu/sram_read_eco/6_final.def"
command = "make check-floorplan-routed ROUTED_DEF=build/flow/results/asap7/dsu/sram_read_eco/6_final.def"
says    = "scan_chains              FAIL"
needs   = ["build/flow/results/asap7/dsu/sram_read_eco/6_final.def"]
release = true

[[fault]]
name    = "scan_enable_tied"
build   = "tclsh tests/faults/scan_enable_tied.tcl build/flow/results/asap7/dsu/sram_read_eco/6_final.v"
command = "make sim-scan NETLIST=build/flow/results/asap7/dsu/sram_read_eco/6_final.v"
says    = "SCAN FAIL 1 of 16 chains mismatch"
needs   = ["build/flow/results/asap7/dsu/sram_read_eco/6_final.v"]
release = true

[[fault]]
name    = "scan_netlist_swap"
build   = "tclsh tests/faults/scan_netlist_swap.tcl build/flow/results/asap7/dsu/sram_read_eco/6_final.v"
command = "make sim-scan NETLIST=build/flow/results/asap7/dsu/sram_read_eco/6_final.v"
says    = "SCAN TRACE FAIL"
needs   = ["build/flow/results/asap7/dsu/sram_read_eco/6_final.v"]
release = true

[[fault]]
name    = "cpl_valid_no_reset"
patch   = "tests/faults/cpl_valid_no_reset.patch"
build   = "make eco-source"
command = "make sim-fourstate SIM_RTL_DIR=build/eco/source/rtl SIM_TB_DIR=build/eco/source/tb SIM_BUILD=build/sim/eco"
says    = "FOURSTATE FAIL unknown outputs"

[[fault]]
name    = "lanes8_sign_lost"
patch   = "tests/faults/lanes8_sign_lost.patch"
build   = "make eco-source"
command = "make sim-lanes8 SIM_RTL_DIR=build/eco/source/rtl SIM_TB_DIR=build/eco/source/tb SIM_BUILD=build/sim/eco"
says    = "workload: BENCH FAIL"

# The loop's report is given the ECO's netlist and the flow's extraction of
# it, since a fault's copy holds no output of sign-off.
[[fault]]
name    = "mac_period_cut"
patch   = "tests/faults/mac_period_cut.patch"
command = """make mac-loop-slack MAC_NETLIST=build/flow/results/asap7/dsu/sram_read_eco/6_final.v \
             MAC_SPEF=build/flow/results/asap7/dsu/sram_read_eco/6_final.spef"""
says    = "mac_loop_slack: FAIL, the loop misses setup"
needs   = ["build/flow/results/asap7/dsu/sram_read_eco/6_final.v", "build/flow/results/asap7/dsu/sram_read_eco/6_final.spef"]
release = true
