# Scrubber constraints for synthesis and layout

set clk_period 8.0
set reg_clk_period 20.0
source flow/constraints/clocks.sdc

# The layout is timed with scan_en and test_mode free, so shift and test paths get their repairs too.
set scan_delay 3.2
source flow/constraints/interfaces.sdc

# static test mode
# Test mode is set before a test starts and held through it, so layout does not time it at speed; the modes of
# sign-off hold it by case analysis.
set_false_path -from [get_ports test_mode]

# scan enable
# The scan enable changes only around shift, which runs at 40 ns, five core periods, so its setup is timed
# over five cycles while hold stays at the launching edge.
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]
