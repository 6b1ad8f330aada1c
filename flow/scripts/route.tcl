# Global route, repair, fill and detailed route

set previous_stage 8_cts
set corners {slow fast}
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# keep part of the lower layers free for pin access
# Metal2 carries the cells' pin access, so it gets the largest cut, which also speeds up detailed routing.
set_global_routing_layer_adjustment Metal2 $env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-$env(MAX_ROUTING_LAYER) $env(GRT_ADJUST_UPPER)
file mkdir $env(FLOW_DIR)/reports
global_route -congestion_report_file $env(FLOW_DIR)/reports/9_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
puts "route: timing on global routes before repair"
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $env(ROUTE_SETUP_MARGIN)
skip_port_hold
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: timing on global routes after repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# free the port wires for the router's antenna cures
# They are kept from repair since the repair stage, and a long port wire on Metal5 needs a diode at its buffer.
unset_dont_touch [port_wires]

# fill the rows before detailed routing, with fillers only
# Decap cells would break the Metal1 spacing rule M1.b.
filler_placement $env(FILL_CELLS)
global_connect

# route on the tracks, with antenna cures
detailed_route -output_drc $env(FLOW_DIR)/reports/9_route_drc.rpt -verbose 1
check_antennas -report_file $env(FLOW_DIR)/reports/9_antenna.rpt

# checkpoint
write_db $env(FLOW_DIR)/9_route.odb
write_def $env(FLOW_DIR)/9_route.def
