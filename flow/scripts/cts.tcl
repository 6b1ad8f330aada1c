# Clock trees and repair against them

set previous_stage 7_detail
set corners {slow fast}
source flow/scripts/load.tcl
set block [ord::get_db_block]

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# drop the engines' placement guides, which have done their work once the engines are placed
# The tree builder keeps its cells out of the region of every group. With the guides in place the leaf
# buffers of an engine stood outside it, up to 600 um from their registers, and the long leaf wires gave
# clock pins up to 209 ps of slew at the slow corner. The root copies keep their fences.
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "INCLUSIVE"} continue
  puts "cts: placement guide [$region getName] dropped"
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

# take the SRAMs' clock pins off their nets, to hang them on the trees once these are built
# The tree builder clusters macro clock pins like register pins, so one macro's pins can land on two leaves
# and one leaf can serve two macros, and the nets above the leaves are full at the fanout limit.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set macro_nets {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    dict set macro_nets [$inst getName] [[$iterm getNet] getName]
    dict lappend macro_pins [$inst getName] [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    dict lappend pin_places [$inst getName] $x $y
    $iterm disconnect
  }
}
set macro_centre {}
dict for {name places} $pin_places {
  set xs [lmap {x y} $places {set x}]
  set ys [lmap {x y} $places {set y}]
  dict set macro_centre $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
puts "cts: clock pins of [dict size $macro_nets] macros taken off for the trees"

# build the trees of clk, reg_clk and tck
# Clusters hold eight sinks at most, because the kit's fanout limit of 8 holds on clocks too. The skew bound
# keeps the port registers near the mean arrival that the port budgets count from. The leaves aim at
# CTS_LEAF_SLEW at the slow corner.
clock_tree_synthesis -sink_clustering_size $env(CTS_CLUSTER_SIZE) -max_skew $env(CTS_MAX_SKEW) \
  -max_slew $env(CTS_LEAF_SLEW) -buf_list $env(CTS_BUF_LIST) -root_buf $env(CTS_ROOT_BUF)
report_clock_skew

# read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
estimate_parasitics -placement

# pins, slack and arrivals
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc worst_of {slacks} {
  set slacks [lsearch -all -inline -not -exact $slacks INF]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
}
proc read_slack {inst} {
  set slacks {}
  foreach pin [get_pins -quiet "[$inst getName]/*_DOUT*"] {
    if {[llength [get_fanout -from $pin -endpoints_only]]} { lappend slacks [get_property $pin slack_max] }
  }
  return [worst_of $slacks]
}
proc input_slack {inst} {
  set slacks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set pin [pin_of $iterm]
    if {[llength [get_fanin -to $pin -startpoints_only]]} { lappend slacks [get_property $pin slack_max] }
  }
  return [worst_of $slacks]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc is_tree_buffer {inst} {
  return [expr {$inst ne "" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}]
}
proc arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# the tree below a net, down to gates and sinks: each net's arrival at its loads, its fanout and its driver
proc branch_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {![llength $loads]} continue
    dict set found [$net getName] [list $net [get_property [pin_of [lindex $loads 0]] arrival_max_rise] [llength $loads]]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} { lappend queue [[$inst findITerm X] getNet] }
    }
  }
  return $found
}

# hang a macro's clock pins on a leaf buffer of its own beside them, fed from the tap net
# A tap farther away than CTS_MACRO_SEGMENT is reached through repeaters of the leaf's size on the way, so
# that no wire of the macro's branch is longer.
proc hang {inst tap} {
  global block macro_pins macro_centre env
  set name "[string map {. _ \\ {} \[ _ \] _} [$inst getName]]_clock"
  set master [[ord::get_db] findMaster $env(CTS_MACRO_LEAF_BUF)]
  lassign [dict get $macro_centre [$inst getName]] x y
  set leaf [$block findInst ${name}_leaf]
  if {$leaf eq "NULL"} {
    set leaf [odb::dbInst_create $block $master ${name}_leaf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$leaf findITerm X] connect $net
    foreach pin [dict get $macro_pins [$inst getName]] { [$inst findITerm $pin] connect $net }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
  }

  # take out the repeaters of an earlier tap
  [$leaf findITerm A] disconnect
  set count 0
  while {[set repeater [$block findInst ${name}_repeater_$count]] ne "NULL"} {
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy [$block findNet ${name}_way_$count]
    incr count
  }

  # repeaters from the tap's driver to the leaf, evenly spaced
  set driver [driver_of $tap]
  set repeaters 0
  if {[is_tree_buffer $driver]} {
    lassign [[$driver findITerm X] getAvgXY] found dx dy
    set way [expr {(abs($dx - $x) + abs($dy - $y)) / double([$block getDbUnitsPerMicron])}]
    set repeaters [expr {int(ceil($way / $env(CTS_MACRO_SEGMENT))) - 1}]
  }
  set net $tap
  for {set k 0} {$k < $repeaters} {incr k} {
    set repeater [odb::dbInst_create $block $master ${name}_repeater_$k]
    set share [expr {($k + 1.0) / ($repeaters + 1)}]
    $repeater setLocation [expr {round($dx + ($x - $dx) * $share)}] [expr {round($dy + ($y - $dy) * $share)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_way_$k]
    $net setSigType CLOCK
    [$repeater findITerm X] connect $net
  }
  [$leaf findITerm A] connect $net
  estimate_parasitics -placement
  return $leaf
}

# the tap of a branch with room under the fanout limit whose arrival comes closest to the target, no later
# than a given arrival, driven from within CTS_MACRO_TAP_REACH of the macro's clock pins, each 300 um of
# way counted as 0.1 ns more
proc best_tap {branch target x y {latest ""}} {
  global env
  set reach [expr {$env(CTS_MACRO_TAP_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best ""
  foreach {name entry} $branch {
    lassign $entry net arrival
    # count the loads as they stand, since the macros hung so far have added to them
    set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
    if {$fanout >= $env(CTS_CLUSTER_SIZE) || ($latest ne "" && $arrival > $latest)} continue
    set driver [driver_of $net]
    if {![is_tree_buffer $driver]} continue
    lassign [[$driver findITerm X] getAvgXY] found dx dy
    set way [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$way > $reach} continue
    set cost [expr {abs($target - $arrival) + $way / 3.0e6}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
  }
  return [lindex $best 1]
}

# hang every SRAM level with the registers of its clock
set branches {}
foreach inst $macros {
  set original [$block findNet [dict get $macro_nets [$inst getName]]]
  if {![dict exists $branches [$original getName]]} {
    dict set branches [$original getName] [branch_nets $original]
  }
  set pins [dict get $macro_pins [$inst getName]]
  set clock [get_property [pin_of [lindex [lmap iterm [$original getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0]] clocks]
  set registers [lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[string match RM_* [get_property [get_property $pin instance] ref_name]] ? [continue] : $pin}}]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {get_property $pin arrival_max_rise}]] / [llength $registers]}]
  set leaf [hang $inst $original]
  set leaf_delay [expr {[arrival $inst [lindex $pins 0]] - [arrival $leaf A]}]
  lassign [dict get $macro_centre [$inst getName]] x y
  set tap [best_tap [dict get $branches [$original getName]] [expr {$mean - $leaf_delay}] $x $y]
  if {$tap eq ""} {
    puts "cts: no tap within reach of [$inst getName], which stays on [$original getName]"
    set tap $original
  }
  hang $inst $tap
  dict set level_taps [$inst getName] [$tap getName]
}
global_connect
estimate_parasitics -placement

# clock each SRAM early by half the setup slack that its inputs have over its read path
# A macro clocked earlier gives its read path more time and needs less hold at its inputs, and its inputs lose
# setup. Each macro is therefore hung higher up its branch until the read path and the inputs keep about the
# same setup slack at the slow corner. A macro whose read path has more slack than its inputs stays level
# with its registers.
foreach inst $macros {
  set name "[string map {. _ \\ {} \[ _ \] _} [$inst getName]]_clock"
  set leaf [$block findInst ${name}_leaf]
  set pin [lindex [dict get $macro_pins [$inst getName]] 0]
  set read [read_slack $inst]
  set input [input_slack $inst]
  set start [arrival $inst $pin]
  if {$read ne "" && $input ne "" && $input > $read} {
    lassign [dict get $macro_centre [$inst getName]] x y
    set branch [dict get $branches [dict get $macro_nets [$inst getName]]]
    set wanted [expr {$start - ($input - $read) / 2}]
    set level [dict get $level_taps [$inst getName]]
    set level_arrival [lindex [dict get $branch $level] 1]
    set target [expr {$level_arrival - ($input - $read) / 2}]
    # aim again where the repeaters of a far tap eat part of the gain
    for {set try 0} {$try < 3} {incr try} {
      set tap [best_tap $branch $target $x $y [expr {$level_arrival - 0.01}]]
      if {$tap eq ""} break
      hang $inst $tap
      set miss [expr {[arrival $inst $pin] - $wanted}]
      if {$miss < 0.05} break
      set target [expr {$target - $miss}]
    }
    # keep the level tap where no tap brings the macro earlier
    if {[arrival $inst $pin] > $start} { hang $inst [$block findNet $level] }
  }
  puts [format "cts: %s read slack %.3f ns, inputs %.3f ns, clocked %.3f ns early, %d repeaters" \
    [$inst getName] $read $input [expr {$start - [arrival $inst $pin]}] \
    [llength [lmap one [$block getInsts] {expr {[string match ${name}_repeater_* [$one getName]] ? 1 : [continue]}}]]]
}

# order the scan chains again along the clock tree, where SCAN_ORDER_BY_TREE is set
if {$env(SCAN_ORDER_BY_TREE) > 0} {
  source flow/scripts/scan_order.tcl
  scan_order_by_tree $env(SCAN_CHAINS) $env(SCAN_ORDER_BY_TREE) $env(FLOW_DIR)/reports/scan_chains.txt
  estimate_parasitics -placement
}

# repair limits, setup, then hold at the fast corner
repair_design
repair_timing -setup -setup_margin $env(REPAIR_SETUP_MARGIN)
skip_port_hold
repair_timing -hold -hold_margin $env(HOLD_MARGIN)

# legalize the tree and the repairs
detailed_placement
check_placement

# timing on estimated wires, with the trees
estimate_parasitics -placement
file mkdir $env(FLOW_DIR)/reports
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(FLOW_DIR)/reports/8_electrical.txt
report_checks -path_delay max -group_path_count 20 -format end > $env(FLOW_DIR)/reports/8_worst_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $env(FLOW_DIR)/reports/8_hold_ends.txt

# checkpoint
write_db $env(FLOW_DIR)/8_cts.odb
write_def $env(FLOW_DIR)/8_cts.def
