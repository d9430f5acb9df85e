# ==============================================================================
# dsu_sram_read.toml  Sign-off of the SRAM read ECO on release 1.1
# ==============================================================================

include = "signoff/dsu.limits.toml"
design  = "build/eco/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Layout outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/eco/synth/dsu.v"
def   = "build/flow/results/asap7/dsu/sram_read/6_final.def"
gds   = "build/flow/results/asap7/dsu/sram_read/6_final.gds"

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
except = ["u_seq.a_last_*", "u_seq.b_last_*", "u_rbuf.last_address*"]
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
