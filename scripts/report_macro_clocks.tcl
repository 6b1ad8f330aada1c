# Clock trees and SRAM clocks

# final layout with its parasitics, or a stage such as 8_cts on estimated wires
set source [expr {[info exists env(CLOCK_REPORT_FROM)] ? $env(CLOCK_REPORT_FROM) : "final"}]
set corners [list [expr {[info exists env(CLOCK_REPORT_CORNER)] ? $env(CLOCK_REPORT_CORNER) : "slow"}]]
set previous_stage [expr {$source eq "final" ? "final/$env(DESIGN_NAME)" : $source}]
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
if {$source eq "final"} {
  read_spef $env(FLOW_DIR)/final/$env(DESIGN_NAME).spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
puts "report_macro_clocks: $source at the $corners corner"

# walk up from a clock pin through buffers to the gate or port that heads its branch
proc branch_head {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "undriven" }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return "undriven"
}

# count the sinks on the leaf net of a clock pin, registers and macro pins apart
proc leaf_sinks {iterm} {
  set registers 0
  set macros 0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    if {[[[$load getInst] getMaster] isBlock]} { incr macros } else { incr registers }
  }
  return [list $registers $macros]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc clock_pins_of {pins} {
  set cells [get_cells -quiet -of_objects $pins]
  if {![llength $cells]} { return {} }
  return [get_pins -quiet -of_objects $cells -filter "is_register_clock==1"]
}

proc worst {pins property} {
  set values [lmap pin $pins {get_property $pin $property}]
  set values [lsearch -all -inline -not -exact $values INF]
  if {![llength $values]} { return "-" }
  return [format %.3f [tcl::mathfunc::min {*}$values]]
}

# the macros, their clock pins, read data and inputs
# Slack is taken with the constraints' derates; the insertion delays below are read without them.
set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach port {A B} {
    set clock_iterm [$inst findITerm ${port}_CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    set read_data [get_pins -quiet "$name/${port}_DOUT*"]
    set read_data [lsearch -all -inline -not -exact [lmap pin $read_data {
      expr {[llength [get_fanout -from $pin -endpoints_only]] ? $pin : ""}}] {}]
    set inputs {}
    foreach pattern {ADDR* DIN* MEN WEN REN} {
      foreach pin [get_pins -quiet "$name/${port}_$pattern"] {
        if {[llength [get_fanin -to $pin -startpoints_only]]} { lappend inputs $pin }
      }
    }
    if {![llength $read_data] && ![llength $inputs]} continue
    set capture [clock_pins_of [lsearch -all -inline -not -exact [get_fanout -from $read_data -endpoints_only] {}]]
    set launch [get_pins -quiet [lmap pin [get_fanin -to $inputs -startpoints_only] {
      expr {[get_property $pin is_register_clock] ? [get_full_name $pin] : [continue]}}]]
    lassign [leaf_sinks $clock_iterm] leaf_registers leaf_macros
    set hold_cells [llength [lsearch -all [lmap cell [get_fanin -to $inputs -only_cells] {get_name $cell}] hold*]]
    lappend rows [dict create name [string map {\\ {}} $name] port $port pin [get_pins "$name/${port}_CLK"] \
      head [string map {\\ {}} [branch_head $clock_iterm]] leaf_registers $leaf_registers leaf_macros $leaf_macros \
      capture $capture launch $launch hold_cells $hold_cells \
      read_setup [worst $read_data slack_max] input_hold [worst $inputs slack_min] input_setup [worst $inputs slack_max]]
  }
}
if {![llength $rows]} {
  puts "report_macro_clocks: no macro port with read data or inputs"
  exit 1
}
puts "report_macro_clocks: [llength $rows] macro ports with read data or inputs"

# insertion delays without derates
unset_timing_derate
proc insertion {pins} {
  if {![llength $pins]} { return {- - -} }
  # the earlier edge, so that a pin behind an inverter counts from its own active edge
  set values [lmap pin $pins {expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}}]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$values]]]
}
set clk_registers [lmap pin [all_registers -clock clk -clock_pins] {
  expr {[string match RM_* [get_property [get_property $pin instance] ref_name]] ? [continue] : $pin}}]
lassign [insertion $clk_registers] clk_min clk_mean clk_max

# wire of a net: its routed length where it has wires, else half the perimeter of its pins
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$last ne ""} { incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}] }
        set last $point
      }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {![llength $xs]} { return 0.0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# every pin of the trees, from the clock ports through buffers, inverters and clock gates
puts ""
puts "Clock trees at the $corners corner, $source: insertion at register clock pins (ns, without derates)"
foreach clock [all_clocks] {
  set pins [lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[string match RM_* [get_property [get_property $pin instance] ref_name]] ? [continue] : $pin}}]
  lassign [insertion $pins] low mean high
  puts [format "  %-8s %6d registers  %s to %s, mean %s, spread %.3f" [get_name $clock] [llength $pins] $low $high $mean \
    [expr {$high - $low}]]
}
set worst {}
set over {}
set queue [lmap port [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]] {
  [$block findBTerm [get_full_name $port]] getNet}]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver "port"
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])" } else { incr fanout }
  }
  set length ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind "macro clock pins"
    } elseif {[regexp {lgcp} [$master getName]]} {
      set kind "clock gate pins"
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      set kind "tree cell inputs"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    } else {
      set kind "register clock pins"
    }
    set slew [get_property [pin_of $iterm] slew_max]
    if {$slew > 0.130} { dict incr over $kind }
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      if {$length eq ""} { set length [wire_length $net] }
      dict set worst $kind [list $slew "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" \
        [string map {\\ {}} $driver] $fanout $length]
    }
  }
}
puts "Worst slew by kind of pin (ps), with the cell that drives it, its fanout and its net's wire (um)"
foreach kind {"register clock pins" "clock gate pins" "macro clock pins" "tree cell inputs"} {
  if {![dict exists $worst $kind]} continue
  lassign [dict get $worst $kind] slew pin driver fanout length
  set count [expr {[dict exists $over $kind] ? [dict get $over $kind] : 0}]
  puts [format "  %-20s %6.1f  %d over 130 ps  %s from %s, fanout %d, %.0f um" $kind [expr {$slew * 1000}] $count \
    $pin $driver $fanout $length]
}

# the table, times in ns
puts ""
puts "Clock insertion at the $corners corner (ns, without derates), $source; registers of clk: $clk_min to $clk_max, mean $clk_mean"
puts "Read: registers that capture the read data; inputs: registers that drive the macro's inputs (min, mean, max)."
puts "Slack in ns with the constraints' derates; hold cells: hold repair's cells in the fan-in of the inputs."
set format "%-38s %-4s %6s  %-20s %-20s %6s %6s %6s %5s  %s"
puts [format $format Macro Port Clock Read Inputs "Read" "Input" "Input" "Hold" "Branch, leaf pins"]
puts [format $format "" "" "" "" "" setup setup hold cells ""]
foreach row $rows {
  set macro [lindex [insertion [dict get $row pin]] 0]
  set capture [join [insertion [dict get $row capture]] /]
  set launch [join [insertion [dict get $row launch]] /]
  puts [format $format [dict get $row name] [dict get $row port] $macro $capture $launch \
    [dict get $row read_setup] [dict get $row input_setup] [dict get $row input_hold] [dict get $row hold_cells] \
    "[dict get $row head], [dict get $row leaf_macros] macro and [dict get $row leaf_registers] register"]
}
