# After placement the channel keep-outs become soft, so that clock and repair buffers may still be
# legalised there; the placer's logic is already out
set block [ord::get_db_block]
set channel [expr {round($::env(TOP_CHANNEL) * [$block getDbUnitsPerMicron])}]
set released 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([$box getDX] - $channel) <= 1 || abs([$box getDY] - $channel) <= 1} {
        $blockage setSoft
        incr released
    }
}
utl::info FLW 911 "$released channel keep-outs made soft."

# Cells added by repair join the supply nets
global_connect
