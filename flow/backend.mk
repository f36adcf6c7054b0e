# ORFS settings of the clock tree, routing and finishing stages, shared by both levels.
# Listed as inputs of those stages only, so that a change here does not rerun placement.

# Fill: no decap cells, which break Metal1 spacing (M1.b) when placed after detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5


# Repair leaves room for the 1.12 times capacitance of the sign-off slow corner
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
