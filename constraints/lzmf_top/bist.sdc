# lzmf_top, memory test at 115 MHz
set clk_period 8.695
set clk_uncertainty 0.261
set tester_clock 0
source constraints/lzmf_top/clocks.sdc

# Memory test runs with test mode off and the tester holding scan enable low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/lzmf_top/ports.sdc
