# Trial change list on the routed top of release 1.2: IDCODE version 3, inject_bit resets to 1

# IDCODE bit 28 (version bit 0) from the TIELO of its pair to the TIEHI beside it
eco::move_loads {idcode_version\[0\]} {u_revision.high\[0\]}

# inject_bit[0], with the two inverters of the cluster beside the TAP and the register file
eco::invert_register inject_bit_0 {u_regs.inject_bit\[0\]$_DFFE_PN0P_} spare_tap_regs_inv_0 spare_tap_regs_inv_1
