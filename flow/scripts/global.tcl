# Global placement

set previous_stage 3_scan
source flow/scripts/load.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# timing driven, pins and macros fixed
if {$env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $env(PLACE_DENSITY)
} else {
  global_placement -density $env(PLACE_DENSITY)
}

# checkpoint
write_db $env(FLOW_DIR)/4_global.odb
write_def $env(FLOW_DIR)/4_global.def
