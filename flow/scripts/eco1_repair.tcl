# ECO 1: repair on the changed nets, one corner a session

set eco_database $env(FLOW_DIR)/$env(ECO_FROM).odb
set corners [list $env(ECO_CORNER)]
source flow/scripts/eco1_load.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# read the cells and nets that the patch added or changed
proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}
set free [dict create]
foreach name [read_names $env(FLOW_DIR)/reports/eco1_nets.txt] {
  dict set free net:$name 1
}
foreach line [read_names $env(FLOW_DIR)/reports/eco1_cells.txt] {
  dict set free inst:[lindex $line 0] 1
}

# hold every other cell and net of the release, so that repair sizes and buffers only what changed
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $free inst:[$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  $inst setDoNotTouch 1
  incr held_cells
}
foreach net [$block getNets] {
  if {[dict exists $free net:[$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  incr held_nets
}
puts "eco1: $held_cells cells and $held_nets nets held"

# time on wires extracted with this corner's rules
set ::eco_rules [corner_rules $env(ECO_CORNER)]
read_corner_parasitics $env(FLOW_DIR)/reports/$env(ECO_STAGE)_before $corners
puts "eco1: $env(ECO_STAGE) at $env(ECO_CORNER), before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# repair, reroute and extract in rounds
source $env(ROUTED_REPAIR)

# release the holds, fill and route what repair left
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement $env(FILL_CELLS)
global_connect
detailed_route -output_drc $env(FLOW_DIR)/reports/$env(ECO_STAGE)_drc.rpt -verbose 1
check_antennas -report_file $env(FLOW_DIR)/reports/$env(ECO_STAGE)_antenna.rpt

# timing after the pass
read_corner_parasitics $env(FLOW_DIR)/reports/$env(ECO_STAGE)_after $corners
puts "eco1: $env(ECO_STAGE) at $env(ECO_CORNER), after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# checkpoint
write_db $env(FLOW_DIR)/$env(ECO_STAGE).odb
write_def $env(FLOW_DIR)/$env(ECO_STAGE).def
