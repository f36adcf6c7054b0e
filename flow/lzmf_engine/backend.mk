# lzmf_engine settings of the clock tree, routing and repair stages.
#
# Setup margins of the repairs. In run R14 the walk's window update (u_chain_walk.spec into
# u_chain_walk.window_pos, about 40 cells and 1.6 mm of wire across the core) read +0.005 ns after
# the repair that follows the clock tree (placement estimates), -0.534 ns at global routing before
# its repair, -0.042 ns after it, and -0.194 ns at sign-off. On R14's final netlist the global
# route's estimate reads -0.085 ns where sign-off's parasitics read -0.194 ns. The repair after the
# clock tree, where the placer can still make room, therefore aims 0.5 ns above the limit, and the
# repair at global routing 0.15 ns above it (flow/post_cts.tcl reads CTS_SETUP_SLACK_MARGIN).
export CTS_SETUP_SLACK_MARGIN = 0.5
export SETUP_SLACK_MARGIN = 0.15

# The repair rounds after routing hold data slews to 0.56 ns (0.8 ns less their 30% margin), so that
# a weak gate on a long wire gets a buffer or a larger size. In R31 an sg13g2_o21ai_1 drove 76 fF at
# 1.16 ns into the walk's window update (+0.012 ns at sign-off); replayed on R31's third round with
# a limit of 1.5 ns and without pin swaps, the endpoint read +0.128 ns once routed and extracted. In
# run R32, at that limit, an sg13g2_nor2_1 on the same update drove 56 fF at 0.73 ns and sign-off
# read -0.032 ns. At 1.0 (0.7 ns held) in engine trial R32y, sign-off's worst path (+0.048 ns,
# state[1] into window_pos[7]) still had an sg13g2_o21ai_1 at 0.70 ns into 44 fF and an
# sg13g2_nand3_1 at 0.64 ns into 46 fF, one-size cells that only a buffer can speed up. The same
# engine (tree stage of commit 5135443) was routed twice: held to 0.63 ns (0.9, stopped start of
# run R33), the rounds inserted 312 buffers and the third round's setup repair ended at
# -0.006 ns; held to 0.56 ns (0.8, trial R33t), they inserted 422 buffers and the second and third
# rounds found no setup path under their 0.1 ns margin. R32y's 240 buffers (against R32's 83 at
# 1.5 ns) had cost 0.017 mW.
export ECO_MAX_TRANSITION = 0.8

# The rounds buffer with sg13g2_buf_2 and larger (flow/eco.tcl)
export ECO_DONT_USE = sg13g2_buf_1

# The SRAM views' limit on their outputs, which the same rounds buffer (flow/eco.tcl)
export ECO_MACRO_MAX_CAP = 0.064

# The same rounds move the launch flops of late paths onto an earlier clock, ahead of their setup repair
export ECO_USEFUL_SKEW = $(FLOW_DIR)/lzmf_engine/useful_skew.tcl

# Clock tree of sg13g2_buf_8. The stock inference builds every level of sg13g2_buf_16, whose own
# internal power was 6.0 of the engine's 8.95 mW of clock network in run R21 (R22). Leaves of
# sg13g2_buf_4 saved more but slowed the clock at the macros (0.31 ns of slew), and run R23 missed
# hold at the fast corner on a link macro's data pin (-0.010 ns). Given CTS_BUF_LIST alone the
# builder takes its largest cell for every level, so root, tree and leaf buffers are named.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {sg13g2_buf_8} \
	-root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8

# After the tree builder: flops on the tree's inner nets move to a leaf, and the builder's balancing
# buffers come out of the latest sinks' paths while no sink falls before the earliest
# (flow/lzmf_engine/clock_balance.tcl), then the repair of flow/post_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/lzmf_engine/post_cts.tcl
