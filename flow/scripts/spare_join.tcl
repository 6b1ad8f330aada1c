# Spare cells: the layout with its ties' wires joined, checked by the router

set_thread_count $env(NUM_CORES)
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
}
read_def $env(FLOW_DIR)/spare_3_join_in.def
source $env(SPARE_HOOKS)
set block [ord::get_db_block]

# keep the spares and their ties from later optimisation
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
set ties {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    lappend ties [$net getName]
  }
}
set_dont_touch $spares
set_dont_touch $ties
puts "spare: [llength $spares] spares, [llength $ties] tie nets"

# the router's rule check, the wiring and antennas of the whole layout
detailed_route -check_only -output_drc $env(FLOW_DIR)/reports/spare_join_drc.rpt -verbose 1
set faults [wiring_faults]
check_antennas -report_file $env(FLOW_DIR)/reports/spare_join_antenna.rpt
if {[file size $env(FLOW_DIR)/reports/spare_join_drc.rpt] > 0} {
  error "spare: the joined layout breaks the router's rules, see reports/spare_join_drc.rpt"
}
if {$faults > 0} {
  error "spare: $faults wiring faults in the joined layout"
}
check_placement

# checkpoint
write_db $env(FLOW_DIR)/spare_3_join.odb
write_def $env(FLOW_DIR)/spare_3_join.def
