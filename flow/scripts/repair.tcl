# Electrical repair

set previous_stage 4_global
source flow/scripts/load.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout
buffer_ports
repair_design
report_design_area

# checkpoint
write_db $env(FLOW_DIR)/5_repair.odb
write_def $env(FLOW_DIR)/5_repair.def
