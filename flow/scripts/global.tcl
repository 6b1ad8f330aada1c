# Global placement

set previous_stage 3_scan
source flow/scripts/load.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# timing driven, pins and macros fixed
# The placer leaves the netlist alone: its own buffering strung chains of small buffers along the load bus,
# which a trial timing repair left at -0.67 ns, against +0.15 ns from the unbuffered placement.
if {$env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -keep_resize_below_overflow 0 -density $env(PLACE_DENSITY)
} else {
  global_placement -density $env(PLACE_DENSITY)
}

# checkpoint
write_db $env(FLOW_DIR)/4_global.odb
write_def $env(FLOW_DIR)/4_global.def
