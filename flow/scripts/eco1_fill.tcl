# ECO 1: fillers in the rows that repair left open

set eco_database $env(FLOW_DIR)/$env(ECO_FROM).odb
source flow/scripts/eco1_load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# fillers only, as in the release: a decap cell would break the Metal1 spacing rule M1.b
set decaps 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr decaps
  }
}
if {$decaps > 0} {
  error "eco1: $decaps decap cells in the layout"
}
filler_placement $env(FILL_CELLS)
global_connect
check_placement

# checkpoint
write_db $env(FLOW_DIR)/eco1_5_fill.odb
write_def $env(FLOW_DIR)/eco1_5_fill.def
