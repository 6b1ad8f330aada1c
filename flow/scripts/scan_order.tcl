# Scan chains ordered along the clock tree

# The stitch step orders the chains along the placement, blind to the clock tree still to come. A shift path
# between flops on different branches carries the derated clock latency that the two do not share, and at
# the flow's hold margin one in sixteen links took a hold buffer. Once the tree is built this orders the
# flops of each clock by the places of the clock cells above them, the given number of levels up from the
# flop, each level in curve order, and cuts the order into chains as the stitch step does. With one level
# a chain takes the flops of one leaf together and the leaves in curve order; with every level it walks
# the tree depth first, which spares more hold cells but doubles the scan wires, which load every flop's
# output. The chains keep their ports and port buffers.

source flow/scripts/curve.tcl
source flow/scripts/clock_root.tcl

# the flop whose scan input a net reaches through buffers and pairs of inverters, or the chain's last sink
proc scan_next {net tail} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {!$inverted && [string match *dbBTerm* $tail] && [$tail getNet] eq $net} { return $tail }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {!$inverted && $iterm eq $tail} { return $tail }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} { return $inst }
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
        }
      }
    }
  }
  return ""
}

# the sink that takes a chain's last bit: the scan-out port, or the input of its port buffer
proc scan_tail {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} { return [$inst findITerm A] }
    }
  }
  return $port
}

# the clock cells above a flop, from the root down, each as the curve index of its place
proc clock_key {net} {
  global clock_keys die width height
  if {[info exists clock_keys($net)]} { return $clock_keys($net) }
  set key ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set key [clock_key [$input getNet]]
        break
      }
    }
    append key [format %07d [curve_index $inst]]
  }
  set clock_keys($net) $key
  return $key
}

proc curve_index {inst} {
  global die width height
  lassign [$inst getLocation] x y
  set grid_x [expr {min(1023, max(0, int(1023 * ($x - [$die xMin]) / $width)))}]
  set grid_y [expr {min(1023, max(0, int(1023 * ($y - [$die yMin]) / $height)))}]
  return [hilbert_index $grid_x $grid_y]
}

# the flops of each group of equal clock keys, in the sorted order of the groups, each group from the flop
# nearest the last one taken to its nearest neighbour in turn
proc nearest_within_groups {entries} {
  set result {}
  set last ""
  set index 0
  while {$index < [llength $entries]} {
    set group_key [string range [lindex $entries $index 0] 0 end-7]
    set group {}
    while {$index < [llength $entries] && [string range [lindex $entries $index 0] 0 end-7] eq $group_key} {
      lappend group [lindex $entries $index 1]
      incr index
    }
    if {$last eq ""} { set last [lindex $group 0] }
    while {[llength $group]} {
      lassign [$last getLocation] lx ly
      set best 0
      set best_way ""
      for {set k 0} {$k < [llength $group]} {incr k} {
        lassign [[lindex $group $k] getLocation] x y
        set way [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$best_way eq "" || $way < $best_way} {
          set best $k
          set best_way $way
        }
      }
      set last [lindex $group $best]
      lappend result $last
      set group [lreplace $group $best $best]
    }
  }
  return $result
}

proc scan_order_by_tree {chain_count levels report} {
  global die width height
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {double([$die xMax] - [$die xMin])}]
  set height [expr {double([$die yMax] - [$die yMin])}]

  # walk every chain as stitched, to its first net and last sink
  set chains {}
  set flops {}
  for {set number 0} {[set input [$block findBTerm "scan_in\[$number\]"]] ne "NULL"} {incr number} {
    set tail [scan_tail [$block findBTerm "scan_out\[$number\]"]]
    set net [$input getNet]
    set head ""
    set count 0
    while {[set next [scan_next $net $tail]] ne $tail} {
      if {$next eq "" || $count > 100000} {
        puts "scan_order: chain $number breaks after $count flops"
        exit 1
      }
      if {$head eq ""} { set head [[$next findITerm SCD] getNet] }
      lappend flops $next
      set net [[$next findITerm Q] getNet]
      incr count
    }
    lappend chains [list $number $head $tail]
  }
  if {[llength $chains] != $chain_count} {
    puts "scan_order: [llength $chains] chains found, $chain_count expected"
    exit 1
  }

  # order the flops of each clock along its tree, each flop after its leaf
  set ordered(clk) {}
  set ordered(reg_clk) {}
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set root [clock_root $clock_net]
    set key [string range [clock_key $clock_net] end-[expr {7 * $levels - 1}] end]
    lappend ordered($root) [list "$key[format %07d [curve_index $flop]]" $flop]
  }
  foreach root {clk reg_clk} {
    set ordered($root) [nearest_within_groups [lsort -index 0 $ordered($root)]]
  }

  # cut the clk order into chains of equal length, reg_clk in the last, as the stitch step does
  set groups {}
  set count [llength $ordered(clk)]
  for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set first [expr {$chain * $count / ($chain_count - 1)}]
    set last [expr {($chain + 1) * $count / ($chain_count - 1) - 1}]
    lappend groups [list clk [lrange $ordered(clk) $first $last]]
  }
  lappend groups [list reg_clk $ordered(reg_clk)]

  set stream [open $report.new w]
  foreach chain $chains group $groups {
    lassign $chain number head tail
    lassign $group root members

    # a chain must not end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *sync_stage* [[lindex $members $index] getName]]} break
    }
    if {$index != $last} {
      set flop [lindex $members $index]
      set members [linsert [lreplace $members $index $index] end $flop]
    }

    # link the flops in the new order, from the chain's first net to its last sink
    set previous $head
    foreach flop $members {
      set scan_input [$flop findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm Q] getNet]
    }
    $tail disconnect
    $tail connect $previous

    puts $stream "chain $number clock $root length [llength $members] in scan_in\[$number\] out scan_out\[$number\]"
    foreach flop $members { puts $stream [string map {\\ {}} [$flop getName]] }
    puts "scan_order: chain $number on $root, [llength $members] flops"
  }
  close $stream
  file rename -force $report.new $report

  # take out the buffers and inverters of the old links, which now drive nothing
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      foreach iterm [$inst getITerms] {
        set old [$iterm getNet]
        $iterm disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  puts "scan_order: $removed buffers of the old links removed"
}
