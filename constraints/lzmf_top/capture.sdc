# lzmf_top, scan capture from the tester at 25 MHz
set clk_period 40.0
set clk_uncertainty 1.2
set tester_clock 1
source constraints/lzmf_top/clocks.sdc

# Scan capture: reset bypass and clk on the register port flops
set_case_analysis 1 [get_ports test_mode]
# The tester lowers scan_en between the last shift and the capture pulse, and no other mode times
# that change, so scan_en stays free here under its input delay from the tester's clock. The scan
# paths it then opens are the shift paths, at the same 25 MHz as in shift mode.

source constraints/lzmf_top/ports.sdc
