# Timing repair on the routed layout

set previous_stage 9_route
set corners {slow fast}
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# time on extracted wires
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
file mkdir $env(FLOW_DIR)/reports
write_spef $env(FLOW_DIR)/reports/9_route.spef
read_spef $env(FLOW_DIR)/reports/9_route.spef
puts "eco: timing on extracted wires before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# repair setup and hold on extracted wires, reroute and extract again
# The margin stands for the sign-off extraction's larger wire resistance and capacitance at the slow corner.
source $env(ROUTED_REPAIR)

# fill the gaps that repair left, and join the new cells to the supplies
filler_placement $env(FILL_CELLS)
global_connect
detailed_route -output_drc $env(FLOW_DIR)/reports/10_eco_drc.rpt -verbose 1
check_antennas -report_file $env(FLOW_DIR)/reports/10_antenna.rpt

# checkpoint
write_db $env(FLOW_DIR)/10_eco.odb
write_def $env(FLOW_DIR)/10_eco.def
