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
