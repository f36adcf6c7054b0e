# lzmf_top after the tree builder: the SRAM clock pins' diodes (flow/clock_diodes.tcl), the
# placement's parasitics again for the nets that gained one, then the repair that both levels
# share. Without the new estimate the repair stops on the changed nets (EST-0104, inconsistent
# parasitics state); the engine estimates after its diodes in flow/lzmf_engine/post_cts.tcl.
source $::env(LZMF_ROOT)/flow/clock_diodes.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/post_cts.tcl
