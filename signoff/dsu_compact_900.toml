# ==============================================================================
# dsu_compact_900.toml  Compact derivative at the 900 MHz grade
# ==============================================================================

include  = ["signoff/dsu_compact_900.limits.toml", "signoff/dsu_compact_layout.toml"]
design   = "designs/dsu_900.json"
patience = 3

# The compact derivative's layout at the 900 MHz grade, with that grade's
# limits on the derivative's outline.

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
