# lzmf_top outline
#
# Engines: 2 x 2 array of the engine outline (1,472.0 x 869.4 um) with 40 um channels, flush
# with the core on the west and south: 2,984.0 um wide and 1,778.8 um tall. The core is
# 6,219 sites of 0.48 um (2,985.12 um) wide.
# Margin: 40 um for the TopMetal1 and TopMetal2 ring, the pins and the supply taps, rounded up
# to the site grid (40.32 um across, 11 rows or 41.58 um up).
# Height: the band above the engines stays 356.9 um. It holds both block buffers (191.34 um)
# along its north edge and, below them, the top's logic: 207,865 um2 at synthesis without the
# ABC buffers, about 300,000 um2 with scan, tree and repair, or 47% of the band's 645,000 um2 of
# rows. The core is then 565 rows (2,135.7 um) and the die 2,218.86 um tall. The die is
# 3,065.76 um wide, 1.38 to 1.
export TOP_MARGIN_X = 40.32
export TOP_MARGIN_Y = 41.58
export TOP_CHANNEL = 40.0
export TOP_BAND = 356.9
export TOP_WIDTH = 3065.76
export TOP_HEIGHT = 2218.86
export TOP_CORE_X2 = 3025.44
export TOP_CORE_Y2 = 2177.28
