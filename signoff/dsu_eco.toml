# ==============================================================================
# dsu_eco.toml  Sign-off of the metal-only ECO at 800 MHz, the requirements' grade
# ==============================================================================

include  = ["signoff/dsu.limits.toml", "signoff/dsu_eco_layout.toml"]
design   = "build/eco/design.json"
patience = 3

# The design description is make eco-source's, which names the patched copy
# of the RTL and of the case files.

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
