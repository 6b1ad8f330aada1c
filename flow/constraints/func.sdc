# Functional mode

set clk_period 8.0
set reg_clk_period 20.0
source flow/constraints/clocks.sdc

# Hold the test inputs low, as in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_delay 3.2
source flow/constraints/interfaces.sdc
