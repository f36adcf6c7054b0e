# Flow constraints for lzmf_top: functional clocks with test_mode and scan_en left free, so
# that repair also sees the shift paths. Sign-off times each mode with its own case analysis.
set clk_period 8.695
set clk_uncertainty 0.261
set tester_clock 0
source constraints/lzmf_top/clocks.sdc
source constraints/lzmf_top/ports.sdc

# test_mode holds one value in every mode, which sign-off sets by case analysis. Left free here
# for the branches it selects, it starts no path that repair should chase.
set_false_path -from [get_ports test_mode]

# With test_mode free, lzmf_test_clock_mux also passes clk to the reg_clk flops. The register
# port is timed against clk only in the scan modes, whose own constraints do that; here its
# inputs, given on reg_clk, would otherwise meet those flops under the crossing bound.
set_false_path -from [get_clocks clk] -to [get_ports reg_ack]
set_false_path -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] -to [get_clocks clk]

# scan_en changes only between shift and capture, at least one 40 ns tester cycle ahead of the
# next edge, so the flow gives it four core periods.
set_max_delay [expr {4 * $clk_period}] -from [get_ports scan_en]
