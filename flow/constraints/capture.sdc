# Scan capture mode

set clk_period 8.0
set reg_clk_period 20.0
source flow/constraints/clocks.sdc

# Hold test mode high and the scan enable low, as the tester does for an at-speed capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_delay 3.2
source flow/constraints/interfaces.sdc
