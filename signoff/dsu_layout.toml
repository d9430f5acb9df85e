# ==============================================================================
# dsu_layout.toml  The layout, views and own checks that both grades sign off
# ==============================================================================

# Included by signoff/dsu.toml (800 MHz) and signoff/dsu_900.toml (900 MHz),
# which add their limits, their design description and their modes. The same
# layout, built at the 900 MHz grade, is signed off by both.

# ------------------------------------------------------------------------------
# Layout outputs
# ------------------------------------------------------------------------------

# The timing ECO stage writes the final layout as its own variant of the flow
[vars]
layout = "base_eco"

[files]
synth = "build/flow/results/asap7/dsu/base/1_2_yosys.v"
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

# make views writes these from the released layout, and make signoff runs it
# ahead of both grades' sign-off. One set of views serves both grades.
# Earlier releases' views are those of their own commits.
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
# Place in the chip, against release 1.5
# ------------------------------------------------------------------------------

# The chip routes to release 1.5's pins, which are release 1.3's, so the
# layout keeps that release's ports, pin shapes, pin order and outline. make
# release-1-5-layout builds the start from release 1.5's commit.
[frozen]
start  = "build/release_1_5/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout in release 1.5's place in the chip, with its pins"

# ------------------------------------------------------------------------------
# Faults of the project's own checks
# ------------------------------------------------------------------------------

# Release 1.1's read logic with the strict SRAM model. Its stream reads and
# drain rely on read data holding while the read enable is low, so the runs
# with freezes and store pauses must fail.
[[fault]]
name  = "release_1_1_reads"
patch = "tests/faults/release_1_1_reads.patch"
fails = "bench"

# Release 1.2's freeing of an empty job's result lines, one cycle after the
# job is taken. The line ahead of them can still wait for the store register
# and be read again, so the pauses run must fail.
[[fault]]
name  = "release_1_2_freeing"
patch = "tests/faults/release_1_2_freeing.patch"
fails = "bench"

# Release 1.2's shared write enable of the result SRAMs. The memory whose mask
# is zero is then written at the line that the drain reads at the same edge,
# which the result buffer's collision assertion must catch.
[[fault]]
name  = "write_enable_shared"
patch = "tests/faults/write_enable_shared.patch"
fails = "bench"

# Release 1.3's sign rule: an overflowed result whose stored digits are all
# zero takes the plus code again, which the overflow case files must show.
[[fault]]
name  = "release_1_3_sign"
patch = "tests/faults/release_1_3_sign.patch"
fails = "bench"

# The descriptor ready rises one cycle late after it was low, as a clock
# gate that wakes one cycle late would show it. The bench's checks pass, and
# the port comparison with release 1.5 must fail.
[[fault]]
name    = "desc_ready_late"
patch   = "tests/faults/desc_ready_late.patch"
command = "make port-compare"
says    = "port-compare: FAIL"

# The sequencer's idle clock gate wakes one cycle late, so that its
# registers miss the edge after a descriptor is captured. The port
# comparison with release 1.5 must fail.
[[fault]]
name    = "gate_wake_late"
patch   = "tests/faults/gate_wake_late.patch"
command = "make port-compare"
says    = "port-compare: FAIL"

# Release 1.2's freeing, which the freeing simulation must catch
[[fault]]
name    = "release_1_2_freeing_simulation"
patch   = "tests/faults/release_1_2_freeing.patch"
command = "make sim-freeing"
says    = "sim-freeing: FAIL"

# Each of the following damages the routed DEF, the final netlist, the RTL
# or the constraints in sign-off's copy of the project, and its command must
# fail there. The faults that need the routed layout are planted at a
# release only.

[[fault]]
name    = "keepout_cell"
build   = "tclsh tests/faults/keepout_cell.tcl build/flow/results/asap7/dsu/base_eco/6_final.def"
command = "make check-floorplan-routed ROUTED_DEF=build/flow/results/asap7/dsu/base_eco/6_final.def"
says    = "keepout_cells            FAIL"
needs   = ["build/flow/results/asap7/dsu/base_eco/6_final.def"]
release = true

[[fault]]
name    = "pin_edge"
build   = "tclsh tests/faults/pin_edge.tcl build/flow/results/asap7/dsu/base_eco/6_final.def"
command = "make check-floorplan-routed ROUTED_DEF=build/flow/results/asap7/dsu/base_eco/6_final.def"
says    = "misplaced desc_valid"
needs   = ["build/flow/results/asap7/dsu/base_eco/6_final.def"]
release = true

[[fault]]
name    = "fence_cell"
build   = "tclsh tests/faults/fence_cell.tcl build/flow/results/asap7/dsu/base_eco/6_final.def"
command = "make check-floorplan-routed ROUTED_DEF=build/flow/results/asap7/dsu/base_eco/6_final.def"
says    = "rf_fence                 FAIL"
needs   = ["build/flow/results/asap7/dsu/base_eco/6_final.def"]
release = true

[[fault]]
name    = "spare_region"
build   = "tclsh tests/faults/spare_region.tcl build/flow/results/asap7/dsu/base_eco/6_final.def"
command = "make check-floorplan-routed ROUTED_DEF=build/flow/results/asap7/dsu/base_eco/6_final.def"
says    = "spare_distance           FAIL"
needs   = ["build/flow/results/asap7/dsu/base_eco/6_final.def"]
release = true

[[fault]]
name    = "scan_def_swap"
build   = "tclsh tests/faults/scan_def_swap.tcl build/flow/results/asap7/dsu/base_eco/6_final.def"
command = "make check-floorplan-routed ROUTED_DEF=build/flow/results/asap7/dsu/base_eco/6_final.def"
says    = "scan_chains              FAIL"
needs   = ["build/flow/results/asap7/dsu/base_eco/6_final.def"]
release = true

[[fault]]
name    = "scan_enable_tied"
build   = "tclsh tests/faults/scan_enable_tied.tcl build/flow/results/asap7/dsu/base_eco/6_final.v"
command = "make sim-scan NETLIST=build/flow/results/asap7/dsu/base_eco/6_final.v"
says    = "SCAN FAIL 1 of 16 chains mismatch"
needs   = ["build/flow/results/asap7/dsu/base_eco/6_final.v"]
release = true

[[fault]]
name    = "scan_netlist_swap"
build   = "tclsh tests/faults/scan_netlist_swap.tcl build/flow/results/asap7/dsu/base_eco/6_final.v"
command = "make sim-scan NETLIST=build/flow/results/asap7/dsu/base_eco/6_final.v"
says    = "SCAN TRACE FAIL"
needs   = ["build/flow/results/asap7/dsu/base_eco/6_final.v"]
release = true

[[fault]]
name    = "cpl_valid_no_reset"
patch   = "tests/faults/cpl_valid_no_reset.patch"
command = "make sim-fourstate"
says    = "FOURSTATE FAIL unknown outputs"

[[fault]]
name    = "lanes8_sign_lost"
patch   = "tests/faults/lanes8_sign_lost.patch"
command = "make sim-lanes8"
says    = "workload: BENCH FAIL"

# The high result SRAM's read clock gate held open in the routed netlist, as
# the control mutant of the read gate's enable that no port can show. The
# idle simulation must find that SRAM's read clock running.
[[fault]]
name    = "sram_read_clock_open"
build   = "tclsh tests/faults/sram_read_clock_open.tcl build/flow/results/asap7/dsu/base_eco/6_final.v"
command = "make sim-idle IDLE_NETLIST=build/flow/results/asap7/dsu/base_eco/6_final.v"
says    = "IDLE FAIL"
needs   = ["build/flow/results/asap7/dsu/base_eco/6_final.v"]
release = true

# A fault's copy of the build holds no output of sign-off, so the loop's
# report is given the final netlist and the flow's extraction of it in place
# of sign-off's, at the 900 MHz grade's period.
[[fault]]
name    = "mac_period_cut"
patch   = "tests/faults/mac_period_cut.patch"
command = """make mac-loop-slack MAC_PERIOD_PS=1111 MAC_NETLIST=build/flow/results/asap7/dsu/base_eco/6_final.v \
             MAC_SPEF=build/flow/results/asap7/dsu/base_eco/6_final.spef"""
says    = "mac_loop_slack: FAIL, the loop misses setup"
needs   = ["build/flow/results/asap7/dsu/base_eco/6_final.v", "build/flow/results/asap7/dsu/base_eco/6_final.spef"]
release = true
