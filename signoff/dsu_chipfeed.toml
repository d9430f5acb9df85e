# ==============================================================================
# dsu_chipfeed.toml  Static drop with the supply fed from the chip grid
# ==============================================================================

# The sign-off configuration fed only where the chip's horizontal power straps
# cross the block's M9 straps, in place of the whole length of every strap.
# The chip's grid is not planned yet. Its straps are assumed 45.6 um apart, so
# that two of them cross each copy at y = 22.8 and 68.4 um, a quarter and three
# quarters of the die's height. The block's M9 straps stand 10.8 um apart,
# VDD at x = 7.8 + 10.8 k um and VSS at x = 4.6 + 10.8 k um (k = 0 to 12), so
# each net is fed at 26 points. Run by make ir-chipfeed.

include = "signoff/dsu.toml"

[power]
sources.VDD = [
  ["M9",   7.8, 22.8], ["M9",  18.6, 22.8], ["M9",  29.4, 22.8],
  ["M9",  40.2, 22.8], ["M9",  51.0, 22.8], ["M9",  61.8, 22.8],
  ["M9",  72.6, 22.8], ["M9",  83.4, 22.8], ["M9",  94.2, 22.8],
  ["M9", 105.0, 22.8], ["M9", 115.8, 22.8], ["M9", 126.6, 22.8],
  ["M9", 137.4, 22.8], ["M9",   7.8, 68.4], ["M9",  18.6, 68.4],
  ["M9",  29.4, 68.4], ["M9",  40.2, 68.4], ["M9",  51.0, 68.4],
  ["M9",  61.8, 68.4], ["M9",  72.6, 68.4], ["M9",  83.4, 68.4],
  ["M9",  94.2, 68.4], ["M9", 105.0, 68.4], ["M9", 115.8, 68.4],
  ["M9", 126.6, 68.4], ["M9", 137.4, 68.4]
]
sources.VSS = [
  ["M9",   4.6, 22.8], ["M9",  15.4, 22.8], ["M9",  26.2, 22.8],
  ["M9",  37.0, 22.8], ["M9",  47.8, 22.8], ["M9",  58.6, 22.8],
  ["M9",  69.4, 22.8], ["M9",  80.2, 22.8], ["M9",  91.0, 22.8],
  ["M9", 101.8, 22.8], ["M9", 112.6, 22.8], ["M9", 123.4, 22.8],
  ["M9", 134.2, 22.8], ["M9",   4.6, 68.4], ["M9",  15.4, 68.4],
  ["M9",  26.2, 68.4], ["M9",  37.0, 68.4], ["M9",  47.8, 68.4],
  ["M9",  58.6, 68.4], ["M9",  69.4, 68.4], ["M9",  80.2, 68.4],
  ["M9",  91.0, 68.4], ["M9", 101.8, 68.4], ["M9", 112.6, 68.4],
  ["M9", 123.4, 68.4], ["M9", 134.2, 68.4]
]
