# Detailed placement

set previous_stage 6_repair
source flow/scripts/load.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
detailed_placement
check_placement -verbose

# timing at the slow corner on estimated wires, ideal clocks
estimate_parasitics -placement
file mkdir $env(FLOW_DIR)/reports
report_design_area
puts "detail: timing on wires estimated from the placement"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $env(FLOW_DIR)/reports/7_worst_ends.txt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $env(FLOW_DIR)/reports/7_failing_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $env(FLOW_DIR)/reports/7_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(FLOW_DIR)/reports/7_electrical.txt

# list the cells on the worst path to each of the 1000 worst endpoints of clk
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -to [get_clocks clk]] {
  set cells 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr cells }
  }
  lappend lines [list [format %.3f [get_property $path slack]] $cells \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set stream [open $env(FLOW_DIR)/reports/7_depth.txt w]
puts $stream "slack_ns cells startpoint endpoint"
foreach line [lsort -real -index 0 $lines] { puts $stream [join $line] }
close $stream

# checkpoint
write_db $env(FLOW_DIR)/7_detail.odb
write_def $env(FLOW_DIR)/7_detail.def

# congestion and timing on global routes, which the checkpoint does not keep
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) 0.3
global_route -congestion_report_file $env(FLOW_DIR)/reports/7_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
puts "detail: timing on wires estimated from the global routes"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $env(FLOW_DIR)/reports/7_routed_ends.txt
