# ==============================================================================
# dsu.toml  Sign-off of the Manacor-DSU macro at 800 MHz, the requirements' grade
# ==============================================================================

include  = ["signoff/dsu.limits.toml", "signoff/dsu_layout.toml"]
design   = "design.json"
patience = 3

# The layout built at the 900 MHz grade, signed off at the requirements'
# 800 MHz with the specification's limits.

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional SDC takes the grade's period from DSU_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { DSU_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
