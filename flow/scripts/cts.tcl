# Clock trees and repair against them

set previous_stage 7_detail
set corners {slow fast}
source flow/scripts/load.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# build the trees of clk, reg_clk and tck
# Clusters hold eight sinks at most, because the kit's fanout limit of 8 holds on clocks too. The skew bound
# keeps the port registers near the mean arrival that the port budgets count from.
clock_tree_synthesis -sink_clustering_size $env(CTS_CLUSTER_SIZE) -max_skew $env(CTS_MAX_SKEW) \
  -buf_list $env(CTS_BUF_LIST) -root_buf $env(CTS_ROOT_BUF)
report_clock_skew

# read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
estimate_parasitics -placement

# repair limits, setup, then hold at the fast corner
repair_design
repair_timing -setup -setup_margin $env(REPAIR_SETUP_MARGIN)
skip_port_hold
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement

# timing on estimated wires, with the trees
estimate_parasitics -placement
file mkdir $env(FLOW_DIR)/reports
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(FLOW_DIR)/reports/8_electrical.txt
report_checks -path_delay max -group_path_count 20 -format end > $env(FLOW_DIR)/reports/8_worst_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $env(FLOW_DIR)/reports/8_hold_ends.txt

# checkpoint
write_db $env(FLOW_DIR)/8_cts.odb
write_def $env(FLOW_DIR)/8_cts.def
