# ==============================================================================
# dsu_compact_chipfeed.toml  Compact derivative's drop, fed from the chip grid
# ==============================================================================

# The compact derivative's sign-off configuration at the 900 MHz grade, fed
# only where the chip's horizontal power straps cross the block's M9 straps,
# as signoff/dsu_chipfeed.toml does for release 1.6's layout. The chip's
# straps are assumed 45.6 um apart, and two of them cross each copy at
# y = 17.7 and 63.3 um, centred on the die's 81.0 um height. The grid script
# puts the block's M9 straps 5.4 um apart for each net from the SRAM places,
# VSS at x = 1.998 + 5.4 k um (k = 0 to 23) and VDD at x = 4.698 + 5.4 k um
# (k = 0 to 22), so VSS is fed at 48 points and VDD at 46. Run by make
# ir-chipfeed LAYOUT=compact, and by make signoff after both grades.

include = "signoff/dsu_compact_900.toml"

[power]
sources.VDD = [
  ["M9",   4.698, 17.7], ["M9",  10.098, 17.7], ["M9",  15.498, 17.7], ["M9",  20.898, 17.7],
  ["M9",  26.298, 17.7], ["M9",  31.698, 17.7], ["M9",  37.098, 17.7], ["M9",  42.498, 17.7],
  ["M9",  47.898, 17.7], ["M9",  53.298, 17.7], ["M9",  58.698, 17.7], ["M9",  64.098, 17.7],
  ["M9",  69.498, 17.7], ["M9",  74.898, 17.7], ["M9",  80.298, 17.7], ["M9",  85.698, 17.7],
  ["M9",  91.098, 17.7], ["M9",  96.498, 17.7], ["M9", 101.898, 17.7], ["M9", 107.298, 17.7],
  ["M9", 112.698, 17.7], ["M9", 118.098, 17.7], ["M9", 123.498, 17.7], ["M9",   4.698, 63.3],
  ["M9",  10.098, 63.3], ["M9",  15.498, 63.3], ["M9",  20.898, 63.3], ["M9",  26.298, 63.3],
  ["M9",  31.698, 63.3], ["M9",  37.098, 63.3], ["M9",  42.498, 63.3], ["M9",  47.898, 63.3],
  ["M9",  53.298, 63.3], ["M9",  58.698, 63.3], ["M9",  64.098, 63.3], ["M9",  69.498, 63.3],
  ["M9",  74.898, 63.3], ["M9",  80.298, 63.3], ["M9",  85.698, 63.3], ["M9",  91.098, 63.3],
  ["M9",  96.498, 63.3], ["M9", 101.898, 63.3], ["M9", 107.298, 63.3], ["M9", 112.698, 63.3],
  ["M9", 118.098, 63.3], ["M9", 123.498, 63.3]
]
sources.VSS = [
  ["M9",   1.998, 17.7], ["M9",   7.398, 17.7], ["M9",  12.798, 17.7], ["M9",  18.198, 17.7],
  ["M9",  23.598, 17.7], ["M9",  28.998, 17.7], ["M9",  34.398, 17.7], ["M9",  39.798, 17.7],
  ["M9",  45.198, 17.7], ["M9",  50.598, 17.7], ["M9",  55.998, 17.7], ["M9",  61.398, 17.7],
  ["M9",  66.798, 17.7], ["M9",  72.198, 17.7], ["M9",  77.598, 17.7], ["M9",  82.998, 17.7],
  ["M9",  88.398, 17.7], ["M9",  93.798, 17.7], ["M9",  99.198, 17.7], ["M9", 104.598, 17.7],
  ["M9", 109.998, 17.7], ["M9", 115.398, 17.7], ["M9", 120.798, 17.7], ["M9", 126.198, 17.7],
  ["M9",   1.998, 63.3], ["M9",   7.398, 63.3], ["M9",  12.798, 63.3], ["M9",  18.198, 63.3],
  ["M9",  23.598, 63.3], ["M9",  28.998, 63.3], ["M9",  34.398, 63.3], ["M9",  39.798, 63.3],
  ["M9",  45.198, 63.3], ["M9",  50.598, 63.3], ["M9",  55.998, 63.3], ["M9",  61.398, 63.3],
  ["M9",  66.798, 63.3], ["M9",  72.198, 63.3], ["M9",  77.598, 63.3], ["M9",  82.998, 63.3],
  ["M9",  88.398, 63.3], ["M9",  93.798, 63.3], ["M9",  99.198, 63.3], ["M9", 104.598, 63.3],
  ["M9", 109.998, 63.3], ["M9", 115.398, 63.3], ["M9", 120.798, 63.3], ["M9", 126.198, 63.3]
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
