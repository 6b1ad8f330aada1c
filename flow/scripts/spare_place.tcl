# Spare cells: the checked plan placed into the fill of the routed release 1.1

set eco_database $env(SPARE_BASE_DB)
source flow/scripts/eco1_load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $env(FLOW_DIR)/reports
source flow/scripts/spare_cells.tcl

# keep every cell of the release in place
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "spare: [dict size $released] cells of the release locked"

# the groups of the routing session's plan, and their ties
index_fillers
set plan $reports/spare_plan.tsv
lassign [place_plan $plan] cells removed
set nets [connect_ties $plan]
puts "spare: [llength $cells] cells, [llength $removed] fillers removed, [llength $nets] tie nets"
set_dont_touch [lmap inst $cells {$inst getName}]
set_dont_touch [lmap net $nets {$net getName}]

# the removed fillers and the spares, for the records
set file [open $reports/spare_fillers_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
set file [open $reports/spare_cells.txt w]
foreach inst $cells {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file

# fill the rows again
filler_placement $env(FILL_CELLS)
global_connect
check_placement

# the release's cells keep their placement status
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus [dict get $released [$inst getName]]
  }
}

# checkpoint
write_db $env(FLOW_DIR)/spare_2_place.odb
write_def $env(FLOW_DIR)/spare_2_place.def
