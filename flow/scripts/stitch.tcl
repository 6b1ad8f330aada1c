# Scan chain stitching

set previous_stage 4_global
source flow/scripts/load.tcl
set block [ord::get_db_block]

source flow/scripts/clock_root.tcl

source flow/scripts/curve.tcl

# collect the scan flops of each clock, in curve order
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin])}]
set height [expr {double([$die yMax] - [$die yMin])}]
set scan_flops(clk) {}
set scan_flops(reg_clk) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists scan_flops($root)]} {
    puts "stitch: [$inst getName] is clocked from '$root', which has no chain"
    exit 1
  }
  lassign [$inst getLocation] x y
  set grid_x [expr {int(1023 * ($x - [$die xMin]) / $width)}]
  set grid_y [expr {int(1023 * ($y - [$die yMin]) / $height)}]
  lappend scan_flops($root) [list [hilbert_index $grid_x $grid_y] $inst]
}
foreach root {clk reg_clk} {
  set scan_flops($root) [lmap entry [lsort -integer -index 0 $scan_flops($root)] {lindex $entry 1}]
  puts "stitch: [llength $scan_flops($root)] scan flops on $root"
}

# cut the curve into chains of equal length, reg_clk in the last
set chains {}
set count [llength $scan_flops(clk)]
set clock_chains [expr {$env(SCAN_CHAINS) - 1}]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $count / $clock_chains}]
  set last [expr {($chain + 1) * $count / $clock_chains - 1}]
  lappend chains [list clk [lrange $scan_flops(clk) $first $last]]
}
lappend chains [list reg_clk $scan_flops(reg_clk)]

# output pin of a flop, with a net made for it if it has none
proc flop_output {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {\\ {} . _ [ _ ] _ / _ $ _} [$inst getName]]"]
    $output connect $net
  }
  return [$output getNet]
}

# a chain must not end on a synchronizer's first stage, so that one never drives scan_out
proc end_clear_of_synchronizers {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage* [[lindex $flops $index] getName]]} break
  }
  if {$index != $last} {
    set flop [lindex $flops $index]
    set flops [linsert [lreplace $flops $index $index] end $flop]
  }
  return $flops
}

# stitch scan_in to the first flop, each flop to the next, and the last to scan_out
file mkdir $env(FLOW_DIR)/reports
set report [open $env(FLOW_DIR)/reports/scan_chains.txt w]
set number 0
foreach entry $chains {
  lassign $entry root flops
  set flops [end_clear_of_synchronizers $flops]
  set input [$block findBTerm "scan_in\[$number\]"]
  set output [$block findBTerm "scan_out\[$number\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    puts "stitch: no scan ports for chain $number"
    exit 1
  }
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$number\]"]
    $input connect $previous
  }
  puts $report "chain $number clock $root length [llength $flops] in scan_in\[$number\] out scan_out\[$number\]"
  foreach flop $flops {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [flop_output $flop]
    puts $report [string map {\\ {}} [$flop getName]]
  }
  $output disconnect
  $output connect $previous
  puts "stitch: chain $number on $root, [llength $flops] flops"
  incr number
}
close $report

# remove the buffers and ties that held scan_out low and now drive nothing
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
  }
  return [expr {$outputs > 0}]
}
set removed 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} continue
  if {[drives_nothing $inst]} { lappend candidates $inst }
}
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    if {![drives_nothing $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      $iterm disconnect
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } else {
        lappend inputs $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend next [$iterm getInst] }
      }
    }
  }
  set candidates [lsort -unique $next]
}
puts "stitch: $removed cells that drove nothing removed"

# build balanced buffer trees on the nets of resets and scan enables
# Buffering such a net along its Steiner tree strings dozens of buffers in series across the die. Sinks are
# instead taken in curve order, eight to a buffer at their centre, level by level, as a clock tree is built.
# Each level takes the next, larger buffer of FANOUT_TREE_BUFFERS.
proc fanout_tree {net masters} {
  global block die width height
  set level 0
  set kept {}
  while 1 {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set grid_x [expr {int(1023 * ($x - [$die xMin]) / $width)}]
      set grid_y [expr {int(1023 * ($y - [$die yMin]) / $height)}]
      lappend sinks [list [hilbert_index $grid_x $grid_y] $iterm $x $y]
    }
    if {[llength $sinks] <= $::env(FANOUT_TREE_SIZE)} break
    set sinks [lsort -integer -index 0 $sinks]
    set groups 0
    for {set first 0} {$first < [llength $sinks]} {incr first $::env(FANOUT_TREE_SIZE)} {
      set group [lrange $sinks $first [expr {$first + $::env(FANOUT_TREE_SIZE) - 1}]]
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 2]}]
        set sum_y [expr {$sum_y + [lindex $sink 3]}]
      }
      set name "tree_[$net getId]_${level}_$groups"
      set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set output [odb::dbNet_create $block ${name}_net]
      foreach sink $group {
        set iterm [lindex $sink 1]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      if {$level < $::env(FANOUT_TREE_KEPT_LEVELS)} {
        lappend kept $buffer $output
      }
      incr groups
    }
    incr level
  }

  # keep the lower levels, whose nets are short, as built
  foreach object $kept {
    $object setDoNotTouch 1
  }
  return $level
}

# take the heads of large cones: nets not driven by a buffer, of the drivers named where any are
source flow/scripts/fanout_cone.tcl
set heads [fanout_tree_heads $block $env(FANOUT_TREE_MIN) $env(FANOUT_TREE_DRIVERS)]

# replace the buffers of each such cone by a balanced tree
set tree_masters [lmap name $env(FANOUT_TREE_BUFFERS) {[ord::get_db] findMaster $name}]
foreach net $heads {
  set buffers $cone_buffers($net)
  # an empty list would strip every buffer of the design, the clock tree too
  if {[llength $buffers]} {
    set cells [get_cells -quiet $buffers]
    if {[llength $cells] != [llength $buffers]} {
      puts "stitch: found [llength $cells] of the [llength $buffers] buffers behind [$net getName]"
      exit 1
    }
    remove_buffers {*}$cells
  }
  set levels [fanout_tree $net $tree_masters]
  puts "stitch: [$net getName], $cone_sinks($net) sinks, [llength $buffers] buffers replaced by a tree of $levels levels"
}
global_connect
detailed_placement

# checkpoint
write_db $env(FLOW_DIR)/5_stitch.odb
write_def $env(FLOW_DIR)/5_stitch.def
write_verilog $env(FLOW_DIR)/5_stitch.v
