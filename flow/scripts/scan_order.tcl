# Scan chains ordered by clock arrival

# The stitch step orders each chain along the placement, blind to the clock tree still to come. Where the next
# flop's clock comes later than the last one's, the shift path needs a hold buffer. This orders each chain's
# flops again, once the tree is built: in bands of SCAN_CLOCK_BAND ns of clock arrival, latest first, each band
# in the stitch step's order. The chains keep their flops, ports and port buffers.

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

proc scan_order_by_clock {band report} {
  set block [ord::get_db_block]
  set chains {}
  for {set number 0} {[set input [$block findBTerm "scan_in\[$number\]"]] ne "NULL"} {incr number} {
    set output [$block findBTerm "scan_out\[$number\]"]
    set tail [scan_tail $output]

    # walk the chain as stitched, to its last sink
    set flops {}
    set net [$input getNet]
    set head ""
    while {[set next [scan_next $net $tail]] ne $tail} {
      if {$next eq "" || [llength $flops] > 100000} {
        puts "scan_order: chain $number breaks after [llength $flops] flops"
        exit 1
      }
      if {$head eq ""} { set head [[$next findITerm SCD] getNet] }
      lappend flops $next
      set net [[$next findITerm Q] getNet]
    }
    lappend chains [list $number $head $tail $flops]
  }

  set stream [open $report.new w]
  foreach chain $chains {
    lassign $chain number head tail flops

    # bands of clock arrival, latest first, each in stitched order
    set keyed {}
    set position 0
    foreach flop $flops {
      set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
      lappend keyed [list [expr {-int(floor($arrival / $band))}] $position $flop]
      incr position
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    # a chain must not end on a synchronizer's first stage
    set last [expr {[llength $ordered] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *sync_stage* [[lindex $ordered $index] getName]]} break
    }
    if {$index != $last} {
      set flop [lindex $ordered $index]
      set ordered [linsert [lreplace $ordered $index $index] end $flop]
    }

    # link the flops in the new order, from the chain's first net to its last sink
    set previous $head
    foreach flop $ordered {
      set scan_input [$flop findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm Q] getNet]
    }
    $tail disconnect
    $tail connect $previous

    puts $stream "chain $number clock [expr {$number == [llength $chains] - 1 ? "reg_clk" : "clk"}] length [llength $ordered] in scan_in\[$number\] out scan_out\[$number\]"
    foreach flop $ordered { puts $stream [string map {\\ {}} [$flop getName]] }
    set bands [llength [lsort -unique [lmap entry $keyed {lindex $entry 0}]]]
    puts "scan_order: chain $number, [llength $ordered] flops in $bands bands of clock arrival"
  }
  close $stream
  file rename -force $report.new $report

  # take out the buffers of the old links, which now drive nothing
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
      set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      if {[$inst isDoNotTouch]} continue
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
