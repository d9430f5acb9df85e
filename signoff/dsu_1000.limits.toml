# ==============================================================================
# dsu_1000.limits.toml  Manacor-DSU 1 GHz grade sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"

# The first synthesis at 16 lanes, the largest size that the specification
# allows, corrected the planned size from about 48,000 to about 26,000 cells.
# This is the size check's ceiling, set at twice the plan because synthesis
# settings alone move the count by half.
cells = 52000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static drop at the slow corner, each SRAM drawing 3 mW
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.0

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The 1 GHz grade. The port budgets below stay absolute, since they are
# set by the wires and logic outside the macro, not by its clock.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["desc_*", "cpl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.680]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["opa_*", "opb_*", "st_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.680]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Throughput and latency from the workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_add_words_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_move_words_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_mul_cycles"
max    = 40

# ------------------------------------------------------------------------------
# Outline, frozen at RTL freeze
# ------------------------------------------------------------------------------

# The die of 143.64 x 91.26 um (1.574:1), sized for 50% utilization of the
# routed design at RTL freeze. The chip reserves this outline for each copy.
[[goal]]
figure = "die_area_um2"
min    = 13108.0
max    = 13109.2
