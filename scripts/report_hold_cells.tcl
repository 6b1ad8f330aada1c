# Hold buffers and the clock skew of the paths that they pad

# HOLD_STAGE names the database and HOLD_SDC the mode's constraints; the fast corner, as sign-off reads it
set previous_stage $env(HOLD_STAGE)
set corners fast
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $env(HOLD_SDC)
read_corner_parasitics $env(FLOW_DIR)/reports/hold_cells_[string map {/ _} $env(HOLD_STAGE)] $corners

# clock arrival at the clock pin of the cell of a data pin
proc clock_arrival {pin edge} {
  set inst [get_property $pin instance]
  set best ""
  foreach clock_pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {![string match *CLK [get_property $clock_pin lib_pin_name]]} continue
    set value [get_property $clock_pin arrival_${edge}_rise]
    if {$value eq "INF" || $value eq "-INF" || $value eq ""} continue
    if {$best eq "" || ($edge eq "max" && $value > $best) || ($edge eq "min" && $value < $best)} { set best $value }
  }
  return $best
}

# each hold buffer: the endpoints behind it, and the skew of the worst hold path to each
set block [ord::get_db_block]
set rows {}
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match hold* $name] && ![string match sg13g2_dlygate* $master]} continue
  incr buffers
  set output [get_pins -quiet "[get_full_name [get_cells $name]]/X"]
  if {![llength $output]} continue
  set ends [get_fanout -from $output -endpoints_only]
  foreach end [lrange $ends 0 3] {
    set path [find_timing_paths -path_delay min -to $end]
    if {![llength $path]} continue
    set start [get_property $path startpoint]
    set launch [get_property $start arrival_min_rise]
    if {[get_property $start direction] ne "input" || ![string match *CLK [get_property $start lib_pin_name]]} {
      set launch [clock_arrival $start min]
    }
    set capture [clock_arrival $end max]
    set skew [expr {($launch eq "" || $capture eq "") ? "NA" : [format %.3f [expr {$capture - $launch}]]}]
    lappend rows [list $name $master [get_full_name $end] [format %.3f [get_property $path slack]] $skew [get_full_name $start]]
  }
}
set stream [open $env(HOLD_OUT) w]
puts $stream "buffer\tmaster\tendpoint\thold_slack_ns\tskew_ns\tstartpoint"
foreach row $rows { puts $stream [join $row \t] }
close $stream
puts "report_hold_cells: $buffers hold buffers, [llength $rows] endpoints in $env(HOLD_OUT)"
