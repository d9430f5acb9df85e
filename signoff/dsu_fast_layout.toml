# ==============================================================================
# dsu_fast_layout.toml  The 1 GHz grade's layout, views and checks
# ==============================================================================

# Included by signoff/dsu_1000.toml. The 1 GHz grade's layout is a third
# layout of release 1.6's RTL, synthesized at 1000 ps and built by make with
# LAYOUT=fast. The faults of the RTL and the bench are release 1.6's and run
# in its configurations.

# ------------------------------------------------------------------------------
# Layout outputs
# ------------------------------------------------------------------------------

# The timing ECO stage writes the final layout as its own variant of the flow
[vars]
layout = "fast_eco"

[files]
synth = "build/flow/results/asap7/dsu/fast/1_2_yosys.v"
def   = "build/flow/results/asap7/dsu/$layout/6_final.def"
gds   = "build/flow/results/asap7/dsu/$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The kit's model of this register file has other ports than its LEF. The
# bench's model is strict: read data are unknown after an edge without a read.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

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
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make views LAYOUT=fast writes these from the grade's layout, and make
# signoff runs it ahead of its sign-off.
[[rebuilt]]
committed = "views/fast/dsu.lef"
built     = "build/views_fast/dsu.lef"

[[rebuilt]]
committed = "views/fast/dsu_slow.lib"
built     = "build/views_fast/dsu_slow.lib"

[[rebuilt]]
committed = "views/fast/dsu_fast.lib"
built     = "build/views_fast/dsu_fast.lib"

[[rebuilt]]
committed = "views/fast/dsu_shift_slow.lib"
built     = "build/views_fast/dsu_shift_slow.lib"

[[rebuilt]]
committed = "views/fast/dsu_shift_fast.lib"
built     = "build/views_fast/dsu_shift_fast.lib"

# ------------------------------------------------------------------------------
# Place in the chip, release 1.6's
# ------------------------------------------------------------------------------

# The grade takes release 1.6's place in the chip: its ports, pin shapes, pin
# order and outline are release 1.6's routed layout's. make signoff builds
# release 1.6's layout in the same build folder first.
[frozen]
start  = "build/flow/results/asap7/dsu/base_eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a third layout of release 1.6 in its place in the chip, with its pins"

# ------------------------------------------------------------------------------
# Faults of the project's own checks on this layout
# ------------------------------------------------------------------------------

# Each damages the grade's routed DEF or final netlist in sign-off's copy of
# the project, and the own check of this layout must fail there.
[[fault]]
name    = "fast_keepout_cell"
build   = "tclsh tests/faults/keepout_cell.tcl build/flow/results/asap7/dsu/fast_eco/6_final.def"
command = "make check-floorplan-routed LAYOUT=fast ROUTED_DEF=build/flow/results/asap7/dsu/fast_eco/6_final.def"
says    = "keepout_cells            FAIL"
needs   = ["build/flow/results/asap7/dsu/fast_eco/6_final.def"]
release = true

[[fault]]
name    = "fast_pin_edge"
build   = "tclsh tests/faults/pin_edge.tcl build/flow/results/asap7/dsu/fast_eco/6_final.def"
command = "make check-floorplan-routed LAYOUT=fast ROUTED_DEF=build/flow/results/asap7/dsu/fast_eco/6_final.def"
says    = "misplaced desc_valid"
needs   = ["build/flow/results/asap7/dsu/fast_eco/6_final.def"]
release = true

[[fault]]
name    = "fast_fence_cell"
build   = "tclsh tests/faults/fence_cell.tcl build/flow/results/asap7/dsu/fast_eco/6_final.def"
command = "make check-floorplan-routed LAYOUT=fast ROUTED_DEF=build/flow/results/asap7/dsu/fast_eco/6_final.def"
says    = "rf_fence                 FAIL"
needs   = ["build/flow/results/asap7/dsu/fast_eco/6_final.def"]
release = true

[[fault]]
name    = "fast_spare_region"
build   = "tclsh tests/faults/spare_region.tcl build/flow/results/asap7/dsu/fast_eco/6_final.def"
command = "make check-floorplan-routed LAYOUT=fast ROUTED_DEF=build/flow/results/asap7/dsu/fast_eco/6_final.def"
says    = "spare_distance           FAIL"
needs   = ["build/flow/results/asap7/dsu/fast_eco/6_final.def"]
release = true

[[fault]]
name    = "fast_scan_def_swap"
build   = "tclsh tests/faults/scan_def_swap.tcl build/flow/results/asap7/dsu/fast_eco/6_final.def"
command = "make check-floorplan-routed LAYOUT=fast ROUTED_DEF=build/flow/results/asap7/dsu/fast_eco/6_final.def"
says    = "scan_chains              FAIL"
needs   = ["build/flow/results/asap7/dsu/fast_eco/6_final.def"]
release = true

[[fault]]
name    = "fast_scan_enable_tied"
build   = "tclsh tests/faults/scan_enable_tied.tcl build/flow/results/asap7/dsu/fast_eco/6_final.v"
command = "make sim-scan NETLIST=build/flow/results/asap7/dsu/fast_eco/6_final.v"
says    = "SCAN FAIL 1 of 16 chains mismatch"
needs   = ["build/flow/results/asap7/dsu/fast_eco/6_final.v"]
release = true

[[fault]]
name    = "fast_scan_netlist_swap"
build   = "tclsh tests/faults/scan_netlist_swap.tcl build/flow/results/asap7/dsu/fast_eco/6_final.v"
command = "make sim-scan NETLIST=build/flow/results/asap7/dsu/fast_eco/6_final.v"
says    = "SCAN TRACE FAIL"
needs   = ["build/flow/results/asap7/dsu/fast_eco/6_final.v"]
release = true

[[fault]]
name    = "fast_sram_read_clock_open"
build   = "tclsh tests/faults/sram_read_clock_open.tcl build/flow/results/asap7/dsu/fast_eco/6_final.v"
command = "make sim-idle IDLE_NETLIST=build/flow/results/asap7/dsu/fast_eco/6_final.v"
says    = "IDLE FAIL"
needs   = ["build/flow/results/asap7/dsu/fast_eco/6_final.v"]
release = true

# A fault's copy of the build holds no output of sign-off, so the loop's
# report is given the final netlist and the flow's extraction of it in place
# of sign-off's, at the grade's period.
[[fault]]
name    = "fast_mac_period_cut"
patch   = "tests/faults/mac_period_cut.patch"
command = """make mac-loop-slack MAC_PERIOD_PS=1000 MAC_NETLIST=build/flow/results/asap7/dsu/fast_eco/6_final.v \
             MAC_SPEF=build/flow/results/asap7/dsu/fast_eco/6_final.spef"""
says    = "mac_loop_slack: FAIL, the loop misses setup"
needs   = ["build/flow/results/asap7/dsu/fast_eco/6_final.v", "build/flow/results/asap7/dsu/fast_eco/6_final.spef"]
release = true
