# Global placement

set previous_stage 3_scan
source flow/scripts/load.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# give every tied pin a tie cell of its own
# Synthesis ties each module's constant pins to one cell, above all the reset pins of the 13,000 registers
# without a reset, and timed placement strung 2,400 buffers and inverters on those nets. A tie beside each
# pin needs none, and repair then lets neighbours share one.
repair_tie_fanout

# keep the nets that the stitch step gives balanced trees out of the placer's buffering
# The timing-driven placer buffers and sizes the netlist as it spreads it. On a net that the stitch step then
# gives a balanced tree it leaves inverters at the root, under which the stitch step's search for buffers
# finds no large net, so that net keeps the placer's and the repairs' buffers in series instead of a tree.
# With FANOUT_TREE_IN_PLACEMENT at 1 the placer buffers every net, as release 1.0 does; at 0 it leaves these
# nets alone.
if {!$env(FANOUT_TREE_IN_PLACEMENT)} {
  source flow/scripts/fanout_cone.tcl
  set heads [fanout_tree_heads [ord::get_db_block] $env(FANOUT_TREE_MIN)]
  set held_nets {}
  foreach net $heads {
    lappend held_nets $net
    foreach name $cone_nets($net) { lappend held_nets [[ord::get_db_block] findNet $name] }
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  puts "global: [llength $held_nets] nets of [llength $heads] large cones held from the placer's buffering"
}

# timing driven, pins and macros fixed
if {$env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $env(PLACE_DENSITY)
} else {
  global_placement -density $env(PLACE_DENSITY)
}

# the held nets go back to the stitch step free
if {!$env(FANOUT_TREE_IN_PLACEMENT)} {
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# checkpoint
write_db $env(FLOW_DIR)/4_global.odb
write_def $env(FLOW_DIR)/4_global.def
