# Detailed placement

set previous_stage 5_repair
source flow/scripts/load.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
detailed_placement
check_placement -verbose

# timing at the slow corner on estimated wires, ideal clocks
estimate_parasitics -placement
file mkdir $env(FLOW_DIR)/reports
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $env(FLOW_DIR)/reports/6_worst_ends.txt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $env(FLOW_DIR)/reports/6_failing_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $env(FLOW_DIR)/reports/6_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(FLOW_DIR)/reports/6_electrical.txt

# checkpoint
write_db $env(FLOW_DIR)/6_detail.odb
write_def $env(FLOW_DIR)/6_detail.def
