# Fillers without decap cells

set previous_stage 10_eco
source flow/scripts/load.tcl

# turn the decap cells that the routed repair's own fill put in into fillers of the same width
# Decap cells break the Metal1 spacing rule M1.b. They carry only supply pins, so the wiring stays.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_decap_* $master]} continue
  $inst swapMaster [[ord::get_db] findMaster [string map {decap fill} $master]]
  incr swapped
}
puts "fill: $swapped decap cells turned into fillers"
global_connect
check_placement

# checkpoint
write_db $env(FLOW_DIR)/11_fill.odb
write_def $env(FLOW_DIR)/11_fill.def
