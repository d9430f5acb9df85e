# ==============================================================================
# dsu_900.toml  Sign-off of the Manacor-DSU macro at the 900 MHz grade
# ==============================================================================

include  = ["signoff/dsu_900.limits.toml", "signoff/dsu_layout.toml"]
design   = "designs/dsu_900.json"
patience = 3

# The 900 MHz grade's limits: those of the 800 MHz grade with the functional
# period at 1.111 ns. Its design description differs from design.json in the
# clock's period only, at which the bench runs and the power is taken.

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional SDC takes the grade's period from DSU_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { DSU_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
