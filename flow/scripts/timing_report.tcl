# Timing of a saved stage at one corner, as sign-off reads it

# REPORT_STAGE names the database, REPORT_CORNER the corner and REPORT_SDC the mode's constraints.
set previous_stage $env(REPORT_STAGE)
set corners [list $env(REPORT_CORNER)]
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $env(REPORT_SDC)

# extract with the corner's rules
set prefix $env(FLOW_DIR)/reports/timing_[string map {/ _} $env(REPORT_STAGE)]_[file rootname [file tail $env(REPORT_SDC)]]
read_corner_parasitics $prefix $corners

# figures, then the worst paths
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts [format "timing_report: %s %s %s setup %.3f hold %.3f slew_pins %d cap_pins %d" \
  $env(REPORT_STAGE) [file rootname [file tail $env(REPORT_SDC)]] $env(REPORT_CORNER) $setup $hold $slew_pins $cap_pins]
report_tns -digits 3
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay min -group_path_count 30 -format end
report_checks -path_delay max -fields {cap slew fanout} -digits 3
report_check_types -max_slew -max_capacitance -digits 3
report_check_types -max_slew -max_capacitance -violators -max_count 30
