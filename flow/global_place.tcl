# After global placement: the scan chains, then the level's spare cells
source $::env(SCAN_STITCH_TCL)
source $::env(SPARES_TCL)
