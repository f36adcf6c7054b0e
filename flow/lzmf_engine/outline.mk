# lzmf_engine outline
#
# Macros: three 512x32 (685.49 x 219.77 um) and one 512x16 (402.61 x 219.77 um), 540,432 um2.
#
# Cells, from the floorplan of commit e56f8c1 (run R05: ties and scan flops in, ABC buffers out):
#   at the floorplan                      21,058 cells   290,130 um2
#   tree and repair, 17.5% more                          340,903 um2   expected at routing
# At 52%, 340,903 um2 of cells need 655,583 um2 of core beside the macros, so the core is
# 1,196,015 um2.
#
# Routed, the cells grew to 368,586 um2 (run R09: repair after routing, hold and port buffers),
# which filled this outline's first width of 1,396.4 um to 55.9%. At 52% they need 708,800 um2
# beside the macros, so 1,249,200 um2 of core, or 1,449.5 um at the core height below.
# Width: the chain-link row is 2 x 685.49 um with a 9.6 um junction, 1,380.58 um. The TopMetal1
# straps (pitch 75.6 um) must line up between the two columns of the top, so two engines and the
# 40 um channel span whole pitches: 20 x 75.6 - 40 = 1,472.0 um, the next such width above
# 1,449.5 um. The core is 3,056 sites of 0.48 um (1,466.88 um) from x = 2.4 um, and R09's cells
# fill it to 50.9%.
# Height: 228 rows of 3.78 um (861.84 um) between margins of one row, so the band between the
# macro rows is about 422 um tall.
ENGINE_WIDTH = 1472.0
ENGINE_HEIGHT = 869.4
ENGINE_CORE_X = 2.4
ENGINE_CORE_Y = 3.78
ENGINE_CORE_X2 = 1469.28
ENGINE_CORE_Y2 = 865.62
