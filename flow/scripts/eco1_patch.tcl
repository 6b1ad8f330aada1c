# ECO 1: the error log's holding register on the routed release

set eco_database $env(ECO_BASE_DB)
set corners slow
source flow/scripts/eco1_load.tcl
source $env(ECO_PATCH)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-$env(MAX_ROUTING_LAYER) $env(GRT_ADJUST_UPPER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set fanout_limit $env(CTS_CLUSTER_SIZE)

# scan twins of the plain flops, as the scan step swaps them
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_new_nets $net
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
set eco_new_nets {}
set eco_changed_nets [dict create]
proc mark_changed {net} {
  dict set ::eco_changed_nets [$net getName] $net
}

# open an incremental routing session before the edits
global_route -start_incremental

# keep every cell of the release in place
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "eco1: [dict size $released] cells of the release locked"

# add the cells, flops as their scan twins
set eco_insts {}
foreach entry $eco_cells {
  lassign $entry name master
  if {[dict exists $scan_twin $master]} {
    set master [dict get $scan_twin $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: could not add $name"
  }
  lappend eco_insts $inst
}

# wire the cells among themselves; inputs wait for their taps
set input_pins {}
foreach entry $eco_pins {
  lassign $entry cell pin kind net
  set iterm [[inst_named $cell] findITerm $pin]
  if {$kind eq "new"} {
    $iterm connect [net_named $net]
  } else {
    lappend input_pins [list $iterm $net]
  }
}

# take over the loads that now read the holding register's outputs
foreach entry $eco_moves {
  lassign $entry cell pin old new
  set iterm [[inst_named $cell] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old} {
    error "eco1: $cell/$pin is not on $old"
  }
  mark_changed $net
  $iterm disconnect
  $iterm connect [net_named $new]
}
puts "eco1: [llength $eco_insts] cells added, [llength $eco_moves] loads moved to their outputs"

# candidate nets of each input, and the anchors that pull the new cells
set candidates [dict create]
foreach entry $eco_inputs {
  lassign $entry bit kind nets
  set found {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco1: input $bit has no net $name"
    }
    lappend found $net
  }
  dict set candidates $bit [list $kind $found]
}

# place each new cell at the mean of what it connects to, the release's cells held
# Inputs with a tree of equal nets (clock, resets, scan enable) pull nothing, since any leaf can serve.
set position [dict create]
set anchors {}
foreach entry $eco_moves {
  lappend anchors [center [inst_named [lindex $entry 0]]]
}
foreach entry $eco_inputs {
  lassign $entry bit kind nets
  if {[llength $nets] <= 8} {
    set driver [driver_of [$block findNet [lindex $nets 0]]]
    if {$driver ne "NULL"} {
      lappend anchors [center $driver]
    }
  }
}
set sum_x 0
set sum_y 0
foreach point $anchors {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set start [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
puts "eco1: [llength $anchors] anchors, centre at ([um [lindex $start 0]], [um [lindex $start 1]]) um"
foreach inst $eco_insts {
  dict set position [$inst getName] $start
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $eco_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $position [$peer getName]]} {
          lappend points [dict get $position [$peer getName]]
        } else {
          lappend points [center $peer]
        }
      }
    }
    foreach pair $input_pins {
      lassign $pair iterm bit
      if {[$iterm getInst] ne $inst} continue
      lassign [dict get $candidates $bit] kind nets
      if {[llength $nets] <= 8} {
        set driver [driver_of [lindex $nets 0]]
        if {$driver ne "NULL"} {
          lappend points [center $driver]
        }
      }
    }
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# leaf buffers of the new gate, eight sinks at most, each at the centre of its sinks
set gated_net NULL
foreach inst $eco_insts {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    set gate $inst
    set gated_net [[$inst findITerm GCLK] getNet]
  }
}
if {$gated_net eq "NULL"} {
  error "eco1: the patch has no clock gate"
}
set sinks {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    lappend sinks [list $iterm {*}[dict get $position [$inst getName]]]
  }
}
set sinks [lsort -real -index 1 $sinks]
set groups [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
set size [expr {([llength $sinks] + $groups - 1) / $groups}]
set leaf_master [$db findMaster [lindex $env(CTS_BUF_LIST) 0]]
$gated_net setSigType CLOCK
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  set name [$gate getName]
  regsub {u_gate\.u_cell$} $name "clock_leaf_$group" name
  set buffer [odb::dbInst_create $block $leaf_master $name]
  lappend eco_insts $buffer
  set leaf_name [$gate getName]
  regsub {u_gate\.u_cell$} $leaf_name "leaf_clk_$group" leaf_name
  set leaf [net_named $leaf_name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $leaf
  set x 0
  set y 0
  foreach member $members {
    lassign $member iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $leaf
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  dict set position $name [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  puts "eco1: leaf buffer $name drives [llength $members] flops"
}

# legalize the new cells into free rows, the release's cells held
foreach inst $eco_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set moved_most 0
foreach inst $eco_insts {
  lassign [$inst getLocation] x y
  set shift [distance [list $x $y] [dict get $position [$inst getName]]]
  if {$shift > $moved_most} {
    set moved_most $shift
  }
}
puts "eco1: new cells legalized, the farthest [um $moved_most] um from its target"

# tap each input on the nearest net of equal value with room for a load
# Clock inputs take only leaves, nets whose driver is a clock buffer and whose loads are sinks.
proc tap {iterm bit} {
  lassign [dict get $::candidates $bit] kind nets
  set here [center [$iterm getInst]]
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  set best NULL
  set best_distance 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    if {$kind eq "clock"} {
      set sinks 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match *CLK* [[$load getMTerm] getName]]} {
          incr sinks
        }
      }
      if {$sinks == 0} continue
    }
    if {[load_count $net] >= $::fanout_limit} continue
    set gap [distance $here [center $driver]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco1: no net of $bit has room for another load"
  }
  puts "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taps [$best getName], [um $best_distance] um away"
  return $best
}
foreach pair $input_pins {
  lassign $pair iterm bit
  set net [tap $iterm $bit]
  mark_changed $net
  $iterm connect $net
}

# stitch the new flops into the chain that passes nearest them
set flops {}
foreach inst $eco_insts {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set x 0
set y 0
foreach flop $flops {
  lassign [center $flop] flop_x flop_y
  set x [expr {$x + $flop_x}]
  set y [expr {$y + $flop_y}]
}
set middle [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
set enable_nets [lindex [dict get $candidates test_enable] 1]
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
set best_cost -1
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  if {![string match "* clock clk *" [lindex $chain 0]]} continue
  for {set link 1} {$link < [llength $chain] - 1} {incr link} {
    set before [$block findInst [string map {\[ \\\[ \] \\\]} [lindex $chain $link]]]
    set after [$block findInst [string map {\[ \\\[ \] \\\]} [lindex $chain [expr {$link + 1}]]]]
    if {$before eq "NULL" || $after eq "NULL"} continue
    set scan_net [[$after findITerm SCD] getNet]
    if {$scan_net ne [[$before findITerm Q] getNet]} continue
    if {[[$after findITerm SCE] getNet] ni $enable_nets} continue
    set cost [expr {[distance [center $before] $middle] + [distance [center $after] $middle]}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best [list $index $link $before $after]
    }
  }
}
if {$best_cost < 0} {
  error "eco1: no chain link of clk to stitch into"
}
lassign $best chain_index link before after
puts "eco1: stitched between [$before getName] and [$after getName] of [lindex [lindex $chains $chain_index] 0]"

# order the flops from the link's first flop, nearest next
set order {}
set here [center $before]
set left $flops
while {[llength $left] > 0} {
  set nearest 0
  for {set index 1} {$index < [llength $left]} {incr index} {
    if {[distance $here [center [lindex $left $index]]] < [distance $here [center [lindex $left $nearest]]]} {
      set nearest $index
    }
  }
  set flop [lindex $left $nearest]
  lappend order $flop
  set here [center $flop]
  set left [lreplace $left $nearest $nearest]
}
set scan_net [[$after findITerm SCD] getNet]
mark_changed $scan_net
foreach flop $order {
  [$flop findITerm SCD] connect $scan_net
  set scan_net [[$flop findITerm Q] getNet]
  dict set candidates "scan enable" [list signal $enable_nets]
  set enable [tap [$flop findITerm SCE] "scan enable"]
  mark_changed $enable
  [$flop findITerm SCE] connect $enable
}
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $scan_net

# the new chain list
set chain [lindex $chains $chain_index]
set names [lmap flop $order {string map {\\ {}} [$flop getName]}]
set chain [linsert $chain [expr {$link + 1}] {*}$names]
set header [lindex $chain 0]
regsub { length [0-9]+ } $header " length [expr {[llength $chain] - 1}] " header
lset chain 0 $header
lset chains $chain_index $chain
file mkdir $env(FLOW_DIR)/reports
set file [open $env(FLOW_DIR)/reports/scan_chains.txt w]
foreach chain $chains {
  puts $file [join $chain \n]
}
close $file
puts "eco1: $header"

# the clock nets of the new gate take the rule of the leaf that feeds it
set feed [[$gate findITerm CLK] getNet]
set rule [$feed getNonDefaultRule]
foreach net $eco_new_nets {
  if {[$net getSigType] eq "CLOCK" && $rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
}

# the release's cells keep their placement status
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus [dict get $released [$inst getName]]
  }
}
global_connect
check_placement

# route what changed, after filling the rows again
foreach net [dict values $eco_changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $eco_new_nets] new nets, [dict size $eco_changed_nets] nets of the release changed"
global_route -end_incremental
filler_placement $env(FILL_CELLS)
global_connect
detailed_route -output_drc $env(FLOW_DIR)/reports/eco1_patch_drc.rpt -verbose 1
check_antennas -report_file $env(FLOW_DIR)/reports/eco1_patch_antenna.rpt

# the changed nets, for the repair stages
set file [open $env(FLOW_DIR)/reports/eco1_nets.txt w]
foreach net [concat $eco_new_nets [dict values $eco_changed_nets]] {
  puts $file [$net getName]
}
close $file
set file [open $env(FLOW_DIR)/reports/eco1_cells.txt w]
foreach inst $eco_insts {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file

# checkpoint
write_db $env(FLOW_DIR)/eco1_1_patch.odb
write_def $env(FLOW_DIR)/eco1_1_patch.def
