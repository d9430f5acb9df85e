# ==============================================================================
# dsu_1000_chipfeed.toml  The 1 GHz grade's static drop with the chip feed
# ==============================================================================

# The 1 GHz grade's configuration fed only where the chip's horizontal power
# straps cross the block's M9 straps, as release 1.6's in signoff/
# dsu_chipfeed.toml: the grade keeps release 1.6's outline and grid, so the
# feed points are the same. The chip's straps are assumed 45.6 um apart and
# cross each copy at y = 22.8 and 68.4 um; VSS is fed at 54 points and VDD at
# 52. Run by make ir-chipfeed LAYOUT=fast, and by make signoff after the
# grade's sign-off.

include = "signoff/dsu_1000.toml"

[power]
sources.VDD = [
  ["M9",   4.32, 22.8], ["M9",   9.72, 22.8], ["M9",  15.12, 22.8], ["M9",  20.52, 22.8],
  ["M9",  25.92, 22.8], ["M9",  31.32, 22.8], ["M9",  36.72, 22.8], ["M9",  42.12, 22.8],
  ["M9",  47.52, 22.8], ["M9",  52.92, 22.8], ["M9",  58.32, 22.8], ["M9",  63.72, 22.8],
  ["M9",  69.12, 22.8], ["M9",  74.52, 22.8], ["M9",  79.92, 22.8], ["M9",  85.32, 22.8],
  ["M9",  90.72, 22.8], ["M9",  96.12, 22.8], ["M9", 101.52, 22.8], ["M9", 106.92, 22.8],
  ["M9", 112.32, 22.8], ["M9", 117.72, 22.8], ["M9", 123.12, 22.8], ["M9", 128.52, 22.8],
  ["M9", 133.92, 22.8], ["M9", 139.32, 22.8], ["M9",   4.32, 68.4], ["M9",   9.72, 68.4],
  ["M9",  15.12, 68.4], ["M9",  20.52, 68.4], ["M9",  25.92, 68.4], ["M9",  31.32, 68.4],
  ["M9",  36.72, 68.4], ["M9",  42.12, 68.4], ["M9",  47.52, 68.4], ["M9",  52.92, 68.4],
  ["M9",  58.32, 68.4], ["M9",  63.72, 68.4], ["M9",  69.12, 68.4], ["M9",  74.52, 68.4],
  ["M9",  79.92, 68.4], ["M9",  85.32, 68.4], ["M9",  90.72, 68.4], ["M9",  96.12, 68.4],
  ["M9", 101.52, 68.4], ["M9", 106.92, 68.4], ["M9", 112.32, 68.4], ["M9", 117.72, 68.4],
  ["M9", 123.12, 68.4], ["M9", 128.52, 68.4], ["M9", 133.92, 68.4], ["M9", 139.32, 68.4]
]
sources.VSS = [
  ["M9",   1.62, 22.8], ["M9",   7.02, 22.8], ["M9",  12.42, 22.8], ["M9",  17.82, 22.8],
  ["M9",  23.22, 22.8], ["M9",  28.62, 22.8], ["M9",  34.02, 22.8], ["M9",  39.42, 22.8],
  ["M9",  44.82, 22.8], ["M9",  50.22, 22.8], ["M9",  55.62, 22.8], ["M9",  61.02, 22.8],
  ["M9",  66.42, 22.8], ["M9",  71.82, 22.8], ["M9",  77.22, 22.8], ["M9",  82.62, 22.8],
  ["M9",  88.02, 22.8], ["M9",  93.42, 22.8], ["M9",  98.82, 22.8], ["M9", 104.22, 22.8],
  ["M9", 109.62, 22.8], ["M9", 115.02, 22.8], ["M9", 120.42, 22.8], ["M9", 125.82, 22.8],
  ["M9", 131.22, 22.8], ["M9", 136.62, 22.8], ["M9", 142.02, 22.8], ["M9",   1.62, 68.4],
  ["M9",   7.02, 68.4], ["M9",  12.42, 68.4], ["M9",  17.82, 68.4], ["M9",  23.22, 68.4],
  ["M9",  28.62, 68.4], ["M9",  34.02, 68.4], ["M9",  39.42, 68.4], ["M9",  44.82, 68.4],
  ["M9",  50.22, 68.4], ["M9",  55.62, 68.4], ["M9",  61.02, 68.4], ["M9",  66.42, 68.4],
  ["M9",  71.82, 68.4], ["M9",  77.22, 68.4], ["M9",  82.62, 68.4], ["M9",  88.02, 68.4],
  ["M9",  93.42, 68.4], ["M9",  98.82, 68.4], ["M9", 104.22, 68.4], ["M9", 109.62, 68.4],
  ["M9", 115.02, 68.4], ["M9", 120.42, 68.4], ["M9", 125.82, 68.4], ["M9", 131.22, 68.4],
  ["M9", 136.62, 68.4], ["M9", 142.02, 68.4]
]

# ------------------------------------------------------------------------------
# The macro's share of the drop limit
# ------------------------------------------------------------------------------

# The macro's own drop with this feed is held to 2.0 % of the supply on each
# rail, so that at least 1.0 point of the specification's 3 % is left to the
# chip's grid, whose drop up to the macro's pins adds to it.
[[goal]]
figure = "ir_drop_pct"
max    = 2.0
