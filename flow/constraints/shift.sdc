# Scan shift mode

set clk_period 40.0
set reg_clk_period 40.0
source flow/constraints/clocks.sdc

# Hold test mode and the scan enable high, as the tester does while it shifts the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set scan_delay 16.0
source flow/constraints/interfaces.sdc
