# ==============================================================================
# dsu.toml  Sign-off configuration of the Manacor-DSU macro
# ==============================================================================

include = "signoff/dsu.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Layout outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/dsu/base/1_2_yosys.v"
def   = "build/flow/results/asap7/dsu/base/6_final.def"
gds   = "build/flow/results/asap7/dsu/base/6_final.gds"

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

# The kit's model of this register file has other ports than its LEF
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
