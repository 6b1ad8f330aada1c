# Final views

set previous_stage $env(FINAL_FROM)
set corners {slow fast}
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)

# layout and netlist, the netlist without fillers
set final $env(FLOW_DIR)/final
file mkdir $final
write_db $final/$env(DESIGN_NAME).odb
write_def $final/$env(DESIGN_NAME).def
write_verilog -remove_cells $env(FILL_CELLS) $final/$env(DESIGN_NAME).v
write_sdc $final/$env(DESIGN_NAME).sdc

# extracted parasitics: nominal for the typical corner, and the slow and fast corners' own
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $final/$env(DESIGN_NAME).spef
read_corner_parasitics $final/$env(DESIGN_NAME) $corners

# timing on the extracted wires
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $env(FLOW_DIR)/reports/final_worst_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $env(FLOW_DIR)/reports/final_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(FLOW_DIR)/reports/final_electrical.txt
