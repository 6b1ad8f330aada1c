# Timing model of one corner in a top

set corner $env(VIEWS_CORNER)
set views $env(VIEWS_DIR)
set block $env(DESIGN_NAME)

# abstract and model, with the cells that drive the ports
# The open timer reads no LEF, and the timing needs none.
if {[info commands read_lef] ne ""} {
  read_lef $env(TECH_LEF)
  read_lef $env(SC_LEF)
  read_lef $views/$block.lef
}
foreach lib $env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set model [expr {[info exists env(VIEWS_TOP_MODEL)] ? $env(VIEWS_TOP_MODEL) : "$views/${block}_$corner.lib"}]
read_liberty $model

# a top with the block's ports, its buses from the model's pins
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects [get_lib_cells */$block]] {
  set name [get_property $pin name]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  } else {
    set bus $name
    dict set widths $bus 0
  }
  dict set directions $bus [get_property $pin direction]
}
set declarations {}
set connections {}
dict for {bus width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $bus] $range$bus;"
  lappend connections "    .$bus\($bus\)"
}
set output [expr {[info exists env(VIEWS_TOP_OUT)] ? $env(VIEWS_TOP_OUT) : "$views/compare/model_$corner.tsv"}]
set top [open [file rootname $output].v w]
puts $top "module ${block}_top ([join [dict keys $widths] {, }]);"
puts $top [join $declarations \n]
puts $top "  $block u_block (\n[join $connections ,\n]\n  );"
puts $top "endmodule"
close $top
read_verilog [file rootname $output].v
link_design ${block}_top

# The functional constraints as handed off, but for the port budgets: those count from registers inside the
# block, so the flat timing's arrival and required times at the ports stand in for them, as the top's own
# registers would give them when balanced to the block's mean clock arrival.
set constraints [open $views/${block}_func.sdc]
set kept [open [file rootname $output].sdc w]
while {[gets $constraints line] >= 0} {
  if {![regexp {^(set_(input|output)_delay|current_design) } $line]} {
    puts $kept $line
  }
}
close $constraints
close $kept
read_sdc [file rootname $output].sdc

# port budgets from the flat timing
set flat [open $views/compare/flat_$corner.tsv]
set rows {}
while {[gets $flat line] >= 0} {
  set words [split $line \t]
  if {[lindex $words 0] ne "port"} continue
  lassign $words - interface port direction clock edge rise_min rise_max fall_min fall_max \
    required_rise_min required_rise_max required_fall_min required_fall_max
  set period [get_property [get_clocks $clock] period]
  set object [get_ports $port]
  if {$direction eq "input"} {
    set from [expr {$edge eq "fall" ? [list -clock $clock -clock_fall] : [list -clock $clock]}]
    set_input_delay {*}$from -rise -max $rise_max $object
    set_input_delay {*}$from -add_delay -fall -max $fall_max $object
    set_input_delay {*}$from -add_delay -rise -min $rise_min $object
    set_input_delay {*}$from -add_delay -fall -min $fall_min $object
  } else {
    # required times taken without uncertainty, which the clocks add again here
    set_output_delay -clock $clock -rise -max [expr {$period - $required_rise_max}] $object
    set_output_delay -clock $clock -add_delay -fall -max [expr {$period - $required_fall_max}] $object
    set_output_delay -clock $clock -add_delay -rise -min [expr {-$required_rise_min}] $object
    set_output_delay -clock $clock -add_delay -fall -min [expr {-$required_fall_min}] $object
  }
  lappend rows [list $interface $port]
}
close $flat

# slack at each port through the model
set file [open $output w]
puts $file "# corner $corner: port interface name slack_max slack_min, with the block as the model [file tail $model]"
foreach row $rows {
  lassign $row interface port
  set object [get_ports $port]
  puts $file [join [list port $interface $port [get_property $object slack_max] [get_property $object slack_min]] \t]
}
close $file
puts "views_top: [llength $rows] ports through [file tail $model] at the $corner corner in $output"
