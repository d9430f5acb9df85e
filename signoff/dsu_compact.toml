# ==============================================================================
# dsu_compact.toml  Compact derivative at 800 MHz
# ==============================================================================

include  = ["signoff/dsu_compact.limits.toml", "signoff/dsu_compact_layout.toml"]
design   = "design.json"
patience = 3

# The compact derivative's layout, built at the 900 MHz grade, signed off at
# the requirements' 800 MHz with the limits on the derivative's outline.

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
