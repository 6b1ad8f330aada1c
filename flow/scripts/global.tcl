# Global placement

set previous_stage 3_scan
source flow/scripts/load.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# give every tied pin a tie cell of its own
# Synthesis ties each module's constant pins to one cell, above all the reset pins of the 13,000 registers
# without a reset, and timed placement strung 2,400 buffers and inverters on those nets. A tie beside each
# pin needs none, and repair then lets neighbours share one.
repair_tie_fanout

# timing driven, pins and macros fixed
if {$env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $env(PLACE_DENSITY)
} else {
  global_placement -density $env(PLACE_DENSITY)
}

# checkpoint
write_db $env(FLOW_DIR)/4_global.odb
write_def $env(FLOW_DIR)/4_global.def
