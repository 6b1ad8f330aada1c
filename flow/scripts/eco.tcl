# Timing repair on the routed layout, one corner a session

# Sign-off times each corner in a session of its own, so the port budgets count from that corner's mean clock
# arrival. Each pass here does the same: setup, slew and capacitance at the slow corner, then hold at the fast
# corner, then setup again at the slow corner for what the hold buffers cost.
set previous_stage $env(ECO_FROM)
set corners [list $env(ECO_CORNER)]
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# keep the port wires, with their antenna diodes, from repair
set_dont_touch [port_wires]

# time on wires extracted with this corner's rules
set ::eco_rules [corner_rules $env(ECO_CORNER)]
file mkdir $env(FLOW_DIR)/reports
read_corner_parasitics $env(FLOW_DIR)/reports/$env(ECO_STAGE)_before $corners
puts "eco: $env(ECO_STAGE) at $env(ECO_CORNER), before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -max_count 20

# repair on extracted wires, reroute and extract again
source $env(ROUTED_REPAIR)

# fill the gaps that repair left, and join the new cells to the supplies
filler_placement $env(FILL_CELLS)
global_connect
detailed_route -output_drc $env(FLOW_DIR)/reports/$env(ECO_STAGE)_drc.rpt -verbose 1
check_antennas -report_file $env(FLOW_DIR)/reports/$env(ECO_STAGE)_antenna.rpt

# timing after the pass
read_corner_parasitics $env(FLOW_DIR)/reports/$env(ECO_STAGE)_after $corners
puts "eco: $env(ECO_STAGE) at $env(ECO_CORNER), after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -max_count 20

# checkpoint
write_db $env(FLOW_DIR)/$env(ECO_STAGE).odb
write_def $env(FLOW_DIR)/$env(ECO_STAGE).def
