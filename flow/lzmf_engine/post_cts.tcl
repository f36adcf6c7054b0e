# lzmf_engine after the tree builder: the SRAM clock pins' diodes (flow/clock_diodes.tcl), then the
# tree's corrections (flow/lzmf_engine/clock_balance.tcl), timed on the built tree with the
# placement's parasitics, then the repair that both levels share
source $::env(LZMF_ROOT)/flow/clock_diodes.tcl
set ::clock_tree_built 1
source $::env(LZMF_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/lzmf_engine/clock_balance.tcl
source $::env(FLOW_DIR)/post_cts.tcl
