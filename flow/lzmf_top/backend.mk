# lzmf_top settings of the clock tree, routing and repair stages. Listed as inputs of those
# stages only, so that a change here does not rerun synthesis or placement.

# Clock tree: own trunk and branches, then the tree builder on the leaf nets
export PRE_CTS_TCL = $(FLOW_DIR)/lzmf_top/clock_tree.tcl

# After the tree builder: the SRAM clock pins' diodes, then the shared repair (flow/post_cts.tcl)
export POST_CTS_TCL = $(FLOW_DIR)/lzmf_top/post_cts.tcl

# Global routing: diodes at the engines' pins first. Repair waits for the routed database,
# where the repair stage works on extracted parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/lzmf_top/antennas.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# Routed repair rounds: a late engine's branch loses pad buffers while its clock pin follows the
# earliest engine's by a whole balancing step (flow/lzmf_top/clock_trim.tcl)
export ECO_CLOCK_TRIM = $(FLOW_DIR)/lzmf_top/clock_trim.tcl
