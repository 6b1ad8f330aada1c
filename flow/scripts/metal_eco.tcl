# Metal-only ECO: a netlist change on a routed layout, on its spare cells

set eco $env(ECO_NAME)
set eco_database $env(ECO_BASE_DB)
set corners slow
source flow/scripts/eco1_load.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-$env(MAX_ROUTING_LAYER) $env(GRT_ADJUST_UPPER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set fanout_limit $env(CTS_CLUSTER_SIZE)

# open an incremental routing session before the edits
if {![info exists env(ECO_NETLIST_ONLY)]} {
  global_route -start_incremental
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Names may be written as in the Verilog netlist, with a leading backslash and plain brackets.
proc odb_name {name} {
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  if {[string first "\\\[" $name] < 0} {
    set name [string map [list \[ \\\[ \] \\\]] $name]
  }
  return $name
}

proc inst_named {name} {
  set name [odb_name $name]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "${::eco}: no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set name [odb_name $name]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "${::eco}: no net $name"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the nets whose pins change, so that their wires are routed again
set changed [dict create]
proc mark_changed {net} {
  dict set ::changed [$net getName] $net
}

# the edits, in the order of the change script
set gates {}
set flops {}
set moves {}
set constants {}
set renames {}

# a gate of the change: its name names its output net too
proc gate {name master pins} {
  lappend ::gates [list $name sg13g2_$master $pins]
}

# A register of the change on a spare flop, renamed as synthesis names it. Options: plain 1 leaves it out of the
# scan chains, as the reset synchronizers are, and near INST places it by that cell when no pin names a driver.
proc flop {name output pins {options {}}} {
  lappend ::flops [list $name $output $pins $options]
}

# an existing pin moved to another net
proc move {inst pin net} {
  lappend ::moves [list $inst $pin $net]
}

# every load of a net moved to another, but for the pins listed
proc move_loads {net to except} {
  lappend ::moves [list * $net $to $except]
}

# a pin held at 1 or at 0
proc high {inst pin} {
  lappend ::constants [list $inst $pin 1]
}

proc low {inst pin} {
  lappend ::constants [list $inst $pin 0]
}

# a register renamed to the changed RTL's name, with its output net
proc rename {inst name net} {
  lappend ::renames [list $inst $name $net]
}

source $env(ECO_EDITS)
puts "${::eco}: [llength $gates] gates, [llength $flops] flops, [llength $moves] moves, [llength $constants] pins held high"

# Net names of the change: tree:NET is the nearest net with room on the buffer tree that NET belongs to,
# so that a reset or clock input takes a leaf like the release's own loads.
proc tree_nets {name} {
  set net [net_named $name]
  # climb to the tree's root through buffers
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} break
    set net $input
  }
  # collect the tree below it
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && $out ni $nets} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc resolve {name here} {
  if {![string match tree:* $name]} {
    if {[dict exists $::outputs $name]} {
      return [dict get $::outputs $name]
    }
    return [net_named $name]
  }
  # leaves first: nets that drive no buffer of the tree
  set nets [tree_nets [string range $name 5 end]]
  set leaves {}
  foreach net $nets {
    set leaf 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]
          && [lsearch -exact $nets [[$load findITerm X] getNet]] >= 0} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  # a full tree lends a net of its trunk
  set roomy {}
  foreach net $leaves {
    if {[load_count $net] < $::fanout_limit} {
      lappend roomy $net
    }
  }
  if {[llength $roomy] > 0} {
    set nets $roomy
  }
  set best NULL
  set best_gap 0
  foreach net $nets {
    if {[load_count $net] >= $::fanout_limit} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set gap [distance $here [center $driver]]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    error "${::eco}: no net of $name has room for another load"
  }
  return $best
}

# lift the spares' and ties' hold for the edits, and put it back afterwards
set touched_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend touched_insts $inst
    $inst setDoNotTouch 0
  }
}
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend touched_nets $net
    $net setDoNotTouch 0
  }
}
puts "${::eco}: [llength $touched_insts] cells and [llength $touched_nets] nets held for the spares"

# the spare cells, by master
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  dict lappend spares [[$inst getMaster] getName] $inst
}

# Place each gate at the mean of the cells that it connects to, the gates of the change among them, then take
# the nearest free spare of its master for it, the gates with the fewest spares near first.
set outputs [dict create]
set position [dict create]
set anchors [dict create]
set gate_names [dict create]
foreach entry $gates {
  dict set gate_names [lindex $entry 0] 1
}
foreach entry $flops {
  dict set gate_names [lindex $entry 1] 1
}
foreach entry $gates {
  lassign $entry name master pins
  set points {}
  foreach {pin net} $pins {
    if {[string match tree:* $net] || [dict exists $gate_names $net]} continue
    foreach iterm [[net_named $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [center [$iterm getInst]]
      }
    }
  }
  dict set anchors $name $points
}
foreach entry $moves {
  lassign $entry inst pin net
  if {$inst eq "*"} continue
  if {[dict exists $anchors $net]} {
    dict set anchors $net [concat [dict get $anchors $net] [list [center [inst_named $inst]]]]
  }
}
# a gate that connects only to gates of the change starts at the mean of all anchors
set all {}
foreach entry $gates {
  set all [concat $all [dict get $anchors [lindex $entry 0]]]
}
foreach entry $gates {
  lassign $entry name
  set points [dict get $anchors $name]
  if {[llength $points] == 0} {
    set points $all
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach entry $gates {
    lassign $entry name master pins
    set points [dict get $anchors $name]
    foreach {pin net} $pins {
      if {[dict exists $position $net]} {
        lappend points [dict get $position $net]
      }
    }
    foreach other $gates {
      foreach {pin net} [lindex $other 2] {
        if {$net eq $name} {
          lappend points [dict get $position [lindex $other 0]]
        }
      }
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

set used [dict create]
proc take_spare {master here} {
  set best NULL
  set best_gap 0
  foreach inst [dict get $::spares $master] {
    if {[dict exists $::used $inst]} continue
    set gap [distance $here [center $inst]]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    error "${::eco}: no free spare $master"
  }
  # by the handle, since a flop takes its new name at once
  dict set ::used $best 1
  return [list $best $best_gap]
}

# free a spare's inputs from their ties
proc untie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      mark_changed [$iterm getNet]
      $iterm disconnect
    }
  }
}

set report [open $env(FLOW_DIR)/reports/${eco}_cells.txt w]
set gate_cells [dict create]
foreach entry $gates {
  lassign $entry name master pins
  lassign [take_spare $master [dict get $position $name]] inst gap
  dict set gate_cells $name $inst
  untie $inst
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [odb::dbNet_create $block $name]
  $output connect $net
  mark_changed $net
  dict set outputs $name $net
  puts $report "$name [$inst getName] $master [um $gap]"
  puts "${::eco}: $name on [$inst getName], [um $gap] um from its place"
}

# registers of the change on spare flops near their loads' mean
foreach entry $flops {
  lassign $entry name output pins options
  set points {}
  foreach {pin net_name} $pins {
    if {[string match tree:* $net_name]} continue
    set driver [driver_of [resolve $net_name {0 0}]]
    if {$driver ne "NULL"} {
      lappend points [center $driver]
    }
  }
  if {[dict exists $options near]} {
    lappend points [center [inst_named [dict get $options near]]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lassign [take_spare sg13g2_sdfrbpq_1 [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]] inst gap
  # free only the pins that the change drives, so that the scan pins keep their ties until the flop is stitched
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      mark_changed [$iterm getNet]
      $iterm disconnect
    }
  }
  puts $report "$name [$inst getName] sg13g2_sdfrbpq_1 [um $gap]"
  $inst rename [odb_name $name]
  set net [odb::dbNet_create $block [odb_name $output]]
  [$inst findITerm Q] connect $net
  dict set outputs $output $net
  mark_changed $net
  foreach {pin net_name} $pins {
    set target [resolve $net_name [center $inst]]
    [$inst findITerm $pin] connect $target
    mark_changed $target
  }
  puts "${::eco}: $name on a spare flop, [um $gap] um from its place"
}

# wire the gates' inputs
foreach entry $gates {
  lassign $entry name master pins
  set inst [dict get $gate_cells $name]
  foreach {pin net_name} $pins {
    set net [resolve $net_name [center $inst]]
    [$inst findITerm $pin] connect $net
    mark_changed $net
  }
}

# move the pins
foreach entry $moves {
  if {[lindex $entry 0] eq "*"} {
    lassign $entry star from to except
    set net [net_named $from]
    set target [resolve $to {0 0}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$label in $except} continue
      $iterm disconnect
      $iterm connect $target
    }
    mark_changed $net
    mark_changed $target
    continue
  }
  lassign $entry inst_name pin net_name
  set inst [inst_named $inst_name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    mark_changed [$iterm getNet]
    $iterm disconnect
  }
  set net [resolve $net_name [center $inst]]
  $iterm connect $net
  mark_changed $net
}

# Pins held at 1 or 0 take the nearest tie cell of the release with room, eight pins a cell. The release keeps many
# whose output is unloaded, placed when the ties were split to the library's fanout.
set tie_pins {1 {sg13g2_tiehi L_HI high} 0 {sg13g2_tielo L_LO low}}
set sources [dict create 1 {} 0 {}]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  dict for {value tie} $tie_pins {
    lassign $tie master pin
    if {[[$inst getMaster] getName] ne $master} continue
    set net [[$inst findITerm $pin] getNet]
    set room [expr {$fanout_limit - ($net eq "NULL" ? 0 : [load_count $net])}]
    if {$room > 0} {
      dict lappend sources $value [list $inst $room]
    }
  }
}
set tie_nets [dict create]
foreach entry $constants {
  lassign $entry inst_name pin value
  lassign [dict get $tie_pins $value] master tie_pin word
  set candidates [dict get $sources $value]
  set inst [inst_named $inst_name]
  set here [center $inst]
  set best -1
  set best_gap 0
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    lassign [lindex $candidates $index] tie room
    if {$room == 0} continue
    set gap [distance $here [center $tie]]
    if {$best < 0 || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
  }
  if {$best < 0} {
    error "${::eco}: no tie-$word cell has room for $inst_name/$pin"
  }
  lassign [lindex $candidates $best] tie room
  lset candidates $best [list $tie [expr {$room - 1}]]
  dict set sources $value $candidates
  set net [[$tie findITerm $tie_pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${::eco}_${word}_[dict size $tie_nets]]
    [$tie findITerm $tie_pin] connect $net
  }
  dict set tie_nets [$net getName] [$tie getName]
  set iterm [$inst findITerm $pin]
  mark_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark_changed $net
  puts $report "$word $inst_name/$pin [$tie getName] [um $best_gap]"
}
puts "${::eco}: [llength $constants] pins held by [dict size $tie_nets] tie cells of the release"

# the spare cells taken by the change take its names, so that none named a spare is in use
dict for {name inst} $gate_cells {
  $inst rename ${name}_cell
}

# rename the registers whose RTL names changed
foreach entry $renames {
  lassign $entry inst_name name net_name
  set inst [inst_named $inst_name]
  $inst rename [odb_name $name]
  if {$net_name ne ""} {
    [[$inst findITerm Q] getNet] rename [odb_name $net_name]
  }
}
# stitch each new flop into the chain of clk that passes nearest it, and write the chain list with the new names
set chains {}
set chain {}
set file [open $env(ECO_BASE_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match "chain *" $line]} {
    if {$chain ne ""} {
      lappend chains $chain
    }
    set chain [list $line]
  } elseif {$line ne ""} {
    lappend chain $line
  }
}
lappend chains $chain
close $file
proc chain_inst {name} {
  return [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
}
foreach entry $flops {
  if {[dict exists [lindex $entry 3] plain]} continue
  set flop [inst_named [lindex $entry 0]]
  set here [center $flop]
  set best_cost -1
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {![string match "* clock clk *" [lindex $chain 0]]} continue
    for {set link 1} {$link < [llength $chain] - 1} {incr link} {
      set before [chain_inst [lindex $chain $link]]
      set after [chain_inst [lindex $chain [expr {$link + 1}]]]
      if {$before eq "NULL" || $after eq "NULL"} continue
      if {[[$after findITerm SCD] getNet] ne [[$before findITerm Q] getNet]} continue
      set cost [expr {[distance [center $before] $here] + [distance [center $after] $here]}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best [list $index $link $before $after]
      }
    }
  }
  if {$best_cost < 0} {
    error "${::eco}: no chain link of clk to stitch [$flop getName] into"
  }
  lassign $best index link before after
  foreach pin {SCD SCE} {
    set iterm [$flop findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      mark_changed [$iterm getNet]
      $iterm disconnect
    }
  }
  set scan_net [[$before findITerm Q] getNet]
  [$flop findITerm SCD] connect $scan_net
  set enable [resolve tree:[[[$after findITerm SCE] getNet] getName] $here]
  [$flop findITerm SCE] connect $enable
  mark_changed $enable
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [[$flop findITerm Q] getNet]
  mark_changed $scan_net
  set chain [lindex $chains $index]
  set chain [linsert $chain [expr {$link + 1}] [string map {\\ {}} [$flop getName]]]
  set header [lindex $chain 0]
  regsub { length [0-9]+ } $header " length [expr {[llength $chain] - 1}] " header
  lset chain 0 $header
  lset chains $index $chain
  puts "${::eco}: [$flop getName] stitched between [$before getName] and [$after getName], $header"
}
set renamed [dict create]
foreach entry $renames {
  dict set renamed [string map {\\ {}} [odb_name [lindex $entry 0]]] [string map {\\ {}} [odb_name [lindex $entry 1]]]
}
set file [open $env(FLOW_DIR)/reports/scan_chains.txt w]
foreach chain $chains {
  foreach line $chain {
    if {[dict exists $renamed $line]} {
      set line [dict get $renamed $line]
    }
    puts $file $line
  }
}
close $file

close $report
foreach inst $touched_insts {
  $inst setDoNotTouch 1
}
foreach net $touched_nets {
  $net setDoNotTouch 1
}
puts "${::eco}: [dict size $used] spare cells taken, [dict size $changed] nets changed"

# the netlist alone, for the equivalence check of the change before any routing
if {[info exists env(ECO_NETLIST_ONLY)]} {
  write_verilog -remove_cells $env(ECO_REMOVE_CELLS) $env(ECO_NETLIST_ONLY)
  exit
}

# route what changed, with every other wire of the release held
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $env(FLOW_DIR)/reports/${eco}_1_patch_drc.rpt -verbose 1
check_antennas -report_file $env(FLOW_DIR)/reports/${eco}_1_patch_antenna.rpt

# the changed nets and the cells taken, for the timing check and the record
set file [open $env(FLOW_DIR)/reports/${eco}_nets.txt w]
foreach net [dict values $changed] {
  puts $file [$net getName]
}
close $file

# checkpoint
write_db $env(FLOW_DIR)/${eco}_1_patch.odb
write_def $env(FLOW_DIR)/${eco}_1_patch.def
