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

# The top-only chains start at scan_in ports that the RTL leaves unread, so the flow's port
# buffering left them bare, and a chain's first flop met its port directly (sign-off's port
# buffer check in trial R15d). Each such port gets a buffer at its pin.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match {scan_in\[*\]} [$bterm getName]] || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set inside [odb::dbNet_create $block "[string map {[ _ ] {}} [$bterm getName]]_port"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inside
    }
    set buffer [odb::dbInst_create $block $port_buffer "[string map {[ _ ] {}} [$bterm getName]]_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr buffered
}
utl::info FLW 916 "$buffered scan_in ports buffered."

# Cells added by repair join the supply nets
global_connect
