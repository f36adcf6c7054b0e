# Flow constraints for lzmf_top: functional clocks with test_mode and scan_en left free, so
# that repair also sees the shift paths. Sign-off times each mode with its own case analysis.
set clk_period 8.695
set clk_uncertainty 0.261
set tester_clock 0
# With test_mode free, lzmf_test_clock_mux also passes clk to the reg_clk flops. The register
# inputs are given on clk at 45% of its period, as in the scan modes, so that repair meets their
# hold into those flops. That covers their 18 ns on reg_clk too.
set register_inputs_on_clk 1
source constraints/lzmf_top/clocks.sdc
source constraints/lzmf_top/ports.sdc

# test_mode holds one value in every mode, which sign-off sets by case analysis. Left free here
# for the branches it selects, it starts no path that repair should chase.
set_false_path -from [get_ports test_mode]

# reg_ack is timed against clk only in the scan modes, whose own constraints do that
set_false_path -from [get_clocks clk] -to [get_ports reg_ack]
# The register inputs on clk reach the reg_clk copies of their flops only in this SDC, where the
# crossing bound would take the input delay as data time
set_false_path -from $register_inputs -to [get_clocks reg_clk]

# scan_en changes only between shift and capture, at least one 40 ns tester cycle ahead of the
# next edge, so the flow gives it four core periods.
set_max_delay [expr {4 * $clk_period}] -from [get_ports scan_en]
