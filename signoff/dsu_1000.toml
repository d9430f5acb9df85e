# ==============================================================================
# dsu_1000.toml  Sign-off of the DSU macro at the 1 GHz grade
# ==============================================================================

include  = ["signoff/dsu_1000.limits.toml", "signoff/dsu_fast_layout.toml"]
design   = "designs/dsu_1000.json"
patience = 3

# The 1 GHz grade's layout, a third layout of release 1.6's RTL synthesized
# and built at 1000 ps in release 1.6's outline, with the 1 GHz grade's
# limits. Its design description differs from design.json in the clock's
# period only, at which the bench runs and the power is taken.

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional SDC takes the grade's period from DSU_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { DSU_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
