# After placement the channel keep-outs become soft, so that clock and repair buffers may still be
# legalised there; the placer's logic is already out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_x [expr {round($::env(TOP_CHANNEL_X) * $dbu)}]
set channel_y [expr {round($::env(TOP_CHANNEL_Y) * $dbu)}]
set released 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([$box getDX] - $channel_x) <= 1 || abs([$box getDY] - $channel_y) <= 1} {
        $blockage setSoft
        incr released
    }
}
utl::info FLW 911 "$released channel keep-outs made soft."

# Cells added by repair join the supply nets
global_connect
