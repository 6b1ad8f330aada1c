# Hand-off views read back in the open timer

set views $env(VIEWS_DIR)
set block $env(DESIGN_NAME)
set corner $env(VIEWS_CORNER)
set mode $env(VIEWS_MODE)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
puts "check_views_readback: $mode mode at the $corner corner"

# cells and macros of the corner
foreach lib $env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
foreach macro $env(MACRO_NAMES) {
  read_liberty $env(KIT_DIR)/sg13g2_sram/lib/${macro}_${suffix}.lib
}

# the block's timing model of the corner, with its ports and arcs
read_liberty $views/${block}_$corner.lib
set model [get_lib_cells */$block]
if {[llength $model] != 1} {
  puts "check_views_readback: FAIL no cell $block in ${block}_$corner.lib"
  exit 1
}
set model_pins [llength [get_lib_pins -of_objects $model]]
set model_arcs [llength [join [get_timing_edges -of_objects $model]]]
puts "check_views_readback: model ${block}_$corner.lib has $model_pins pins and $model_arcs timing arc sets"
if {$model_pins == 0 || $model_arcs == 0} {
  puts "check_views_readback: FAIL the model has no pins or no arcs"
  exit 1
}

# netlist, parasitics and the mode's constraints, as handed off
read_verilog $views/$block.v
link_design $block
read_spef $views/${block}_$corner.spef
read_sdc [expr {[info exists env(VIEWS_READBACK_SDC)] ? $env(VIEWS_READBACK_SDC) : "$views/${block}_$mode.sdc"}]

# clocks, endpoints and the worst slacks
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set endpoints [sta::endpoint_count]
puts [format "check_views_readback: %s %s clocks {%s} setup %.3f hold %.3f endpoints %d" \
  $mode $corner $clocks $setup $hold $endpoints]
if {[llength $clocks] == 0 || $endpoints == 0} {
  puts "check_views_readback: FAIL no clock or no timed endpoint"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "check_views_readback: FAIL negative slack in the views"
  exit 1
}
puts "check_views_readback: PASS $mode $corner"
