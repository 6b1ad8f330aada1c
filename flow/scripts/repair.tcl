# Electrical and timing repair

set previous_stage 5_stitch
source flow/scripts/load.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# buffer every port, then mend slew, capacitance and fanout
buffer_ports
repair_design

# keep each port's wire to its own buffer as it is
# Later setup repair rebuffered the rst_n wire and left the port driving two synchronizer flops directly.
# The clock ports stay free for the tree builder.
set_dont_touch [port_wires]

# legalize, then repair setup on the legal placement
# The margin is kept in hand for the clock tree and the routes still to come.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $env(REPAIR_SETUP_MARGIN)
report_design_area
report_worst_slack -max
report_tns

# checkpoint
write_db $env(FLOW_DIR)/6_repair.odb
write_def $env(FLOW_DIR)/6_repair.def
