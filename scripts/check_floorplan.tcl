# Floorplan and scan check

# report each check as it runs, and count the failures
# CHECK_ONLY names the checks to judge on another layout, such as the final one, where the rest belong to
# other checks or to sign-off.
set failures 0
set judged [expr {[info exists env(CHECK_ONLY)] ? $env(CHECK_ONLY) : ""}]
set results {}
proc verdict {name ok text} {
  global failures judged results
  if {[llength $judged] && $name ni $judged} return
  puts [format "check_floorplan: %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
  lappend results [list $name $ok $text]
  if {!$ok} { incr failures }
}

# wrap the queries so that a constraint that names nothing is counted
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::original_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
    return $found
  }]
}

# design, libraries and the flow's constraints
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
  read_liberty $env(KIT_DIR)/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $env(SLOW_LIB_FILES) { read_liberty $lib }
read_def $env(CHECK_DEF)
read_sdc $env(SDC_FILE)
set reports [expr {[info exists env(CHECK_REPORTS)] ? $env(CHECK_REPORTS) : "$env(FLOW_DIR)/reports"}]
puts "check_floorplan: reading $env(CHECK_DEF)"
puts "check_floorplan: [clock format [clock seconds] -format %T] loaded"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keep [expr {$env(KEEP_OUT_SIZE) * $dbu}]
set keep_box [list [expr {[$die xMax] - $keep}] [expr {[$die yMax] - $keep}] [$die xMax] [$die yMax]]

proc overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}
}
proc box_of {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
proc um2 {area} { expr {$area / 1.0e6} }

# utilization: over the core, and over the core less the keep-out
# Fill and decap cells (LEF class CORE SPACER) are left out, as in the sign-off figure, so that the final
# layout reads like the placed one.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
lassign $keep_box klx kly kux kuy
set keep_in_core [expr {double(max(0, min($kux, [$core xMax]) - max($klx, [$core xMin]))) * max(0, min($kuy, [$core yMax]) - max($kly, [$core yMin]))}]
set over_core [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set over_placeable [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keep_in_core)}]
verdict utilization [expr {$over_placeable >= $env(CHECK_UTIL_MIN) && $over_placeable <= $env(CHECK_UTIL_MAX)}] \
  [format "%.1f%% of the core less the keep-out (allowed %s to %s), %.1f%% of the whole core; cells %.3f mm2, macros %.3f mm2" \
    $over_placeable $env(CHECK_UTIL_MIN) $env(CHECK_UTIL_MAX) $over_core [expr {[um2 $cell_area] / 1e6}] [expr {[um2 $macro_area] / 1e6}]]

# nothing placed, pinned or wired in the keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[overlap [box_of [$inst getBBox]] $keep_box]} { lappend intruders [$inst getName] }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [box_of $box] $keep_box]} { lappend intruders "pin [$bterm getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap [box_of $box] $keep_box]} { lappend intruders "grid [$net getName]" }
    }
  }
}
verdict keep-out [expr {![llength $intruders]}] "[llength $intruders] objects in the north-east square [lrange $intruders 0 4]"

# signal pins on their edges
proc edge_of {box} {
  global die
  lassign $box lx ly ux uy
  if {$lx == [$die xMin]} { return west }
  if {$ux == [$die xMax]} { return east }
  if {$uy == [$die yMax]} { return north }
  if {$ly == [$die yMin]} { return south }
  return inside
}
set misplaced {}
set supply [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected south
  if {[string match m_axi_* $name]} { set expected west }
  if {[string match ntc_* $name] || [string match vrd_* $name]} { set expected east }
  if {[string match key_* $name]} { set expected north }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of [box_of $box]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict incr supply "$name [[$box getTechLayer] getName] $edge"
        continue
      }
      if {$edge ne $expected} { lappend misplaced "$name ($edge, not $expected)" }
    }
  }
}
verdict pins [expr {![llength $misplaced]}] "[llength $misplaced] off their edge [lrange $misplaced 0 4]"

# supply pins: exactly three TopMetal2 pins a rail on the north edge and three on the south, none elsewhere
set supply_faults {}
set supply_counts {}
foreach rail {VDD VSS} {
  foreach edge {north south} {
    set count [expr {[dict exists $supply "$rail TopMetal2 $edge"] ? [dict get $supply "$rail TopMetal2 $edge"] : 0}]
    lappend supply_counts "$rail $count $edge"
    if {$count != 3} { lappend supply_faults "$rail has $count TopMetal2 pins on the $edge edge" }
  }
}
dict for {key count} $supply {
  lassign $key rail layer edge
  if {$rail ni {VDD VSS} || $layer ne "TopMetal2" || $edge ni {north south}} {
    lappend supply_faults "$count $rail pins on $layer at the $edge edge"
  }
}
verdict supply-pins [expr {![llength $supply_faults]}] [string trim "[join $supply_counts {, }]. [join [lrange $supply_faults 0 4] {. }]"]

# macros: turned R90 or R270, pin edge facing free room, inside the core, on the grid, apart
# A turned macro has its pins on the east edge (R90) or the west edge (R270).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set wrong_orient {}
set illegal {}
set facing 40
foreach inst $macros {
  set box [box_of [$inst getBBox]]
  lassign $box lx ly ux uy
  set orient [$inst getOrient]
  if {$orient ni {R90 R270}} { lappend wrong_orient "[$inst getName] $orient" ; continue }
  set front [expr {$orient eq "R90" ? [list $ux $ly [expr {$ux + $facing * $dbu}] $uy] : [list [expr {$lx - $facing * $dbu}] $ly $lx $uy]}]
  foreach other $macros {
    if {$other ne $inst && [overlap $front [box_of [$other getBBox]]]} { lappend wrong_orient "[$inst getName] faces [$other getName]" }
  }
  if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} { lappend wrong_orient "[$inst getName] faces the edge" }
  if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} { lappend illegal "[$inst getName] outside the core" }
  if {$lx % 5 || $ly % 5} { lappend illegal "[$inst getName] off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "[$inst getName] not fixed" }
  if {[overlap $box $keep_box]} { lappend illegal "[$inst getName] in the keep-out" }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_of [$other getBBox]]]} { lappend illegal "[$inst getName] overlaps [$other getName]" }
  }
}
verdict orientation [expr {![llength $wrong_orient]}] "[llength $macros] macros, [llength $wrong_orient] wrong [lrange $wrong_orient 0 3]"
verdict macros [expr {![llength $illegal]}] "[llength $illegal] illegal [lrange $illegal 0 3]"

# root copies: three fences at least 50 um apart, each copy's cells inside its own
set fences {}
set fence_faults {}
foreach region [$block getRegions] {
  if {![string match root_copy_* [$region getName]]} continue
  set boxes [lmap box [$region getBoundaries] {box_of $box}]
  lappend fences [list [$region getName] $boxes]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set inside 0
      foreach box $boxes {
        lassign $box lx ly ux uy
        lassign [box_of [$inst getBBox]] ilx ily iux iuy
        if {$ilx >= $lx && $ily >= $ly && $iux <= $ux && $iuy <= $uy} { set inside 1 }
      }
      if {!$inside} { lappend fence_faults "[$inst getName] outside [$region getName]" }
    }
  }
}
set fence_gap [expr {50 * $dbu}]
set closest ""
for {set i 0} {$i < [llength $fences]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $fences]} {incr j} {
    foreach a [lindex $fences $i 1] {
      foreach b [lindex $fences $j 1] {
        lassign $a alx aly aux auy
        lassign $b blx bly bux buy
        set gap [expr {max(max($blx - $aux, $alx - $bux), max($bly - $auy, $aly - $buy))}]
        if {$closest eq "" || $gap < $closest} { set closest $gap }
        if {$gap < $fence_gap} { lappend fence_faults "[lindex $fences $i 0] and [lindex $fences $j 0] [format %.1f [expr {double($gap) / $dbu}]] um apart" }
      }
    }
  }
}
if {[llength $fences] != 3} { lappend fence_faults "[llength $fences] root-copy fences, not 3" }
verdict fences [expr {![llength $fence_faults]}] \
  "[llength $fences] root-copy fences, closest [expr {$closest eq "" ? "-" : $closest / double($dbu)}] um apart (at least 50), [llength $fence_faults] faults [lrange $fence_faults 0 3]"

# standard cells legal
set placement_faults [catch {check_placement} message]
verdict placement [expr {!$placement_faults}] [expr {$placement_faults ? $message : "check_placement clean"}]

# every supply pin on its net, and each net's grid in one piece
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach rail {VDD VSS} {
  if {[catch {check_power_grid -net $rail} message]} { lappend open_supply "$rail grid: $message" }
}
verdict supply [expr {![llength $open_supply]}] "[llength $open_supply] unconnected [lrange $open_supply 0 3]"

# TopMetal2 lines over 5 um wide keep 5 um apart where they run side by side for over 50 um (TM2.bR)
set wide {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend wide [box_of $box] }
    }
  }
}
set close {}
set limit [expr {5 * $dbu}]
set run [expr {50 * $dbu}]
for {set i 0} {$i < [llength $wide]} {incr i} {
  lassign [lindex $wide $i] alx aly aux auy
  for {set j [expr {$i + 1}]} {$j < [llength $wide]} {incr j} {
    lassign [lindex $wide $j] blx bly bux buy
    set width [expr {max(min($aux - $alx, $auy - $aly), min($bux - $blx, $buy - $bly))}]
    if {$width <= $limit} continue
    set x_run [expr {min($aux, $bux) - max($alx, $blx)}]
    set y_run [expr {min($auy, $buy) - max($aly, $bly)}]
    set x_gap [expr {max($blx - $aux, $alx - $bux)}]
    set y_gap [expr {max($bly - $auy, $aly - $buy)}]
    if {($x_run > $run && $y_gap >= 0 && $y_gap < $limit) || ($y_run > $run && $x_gap >= 0 && $x_gap < $limit)} {
      lappend close "[lindex $wide $i] [lindex $wide $j]"
    }
  }
}
verdict TM2.bR [expr {![llength $close]}] "[llength $wide] TopMetal2 shapes, [llength $close] pairs under 5 um"

# signal routing on Metal1 to Metal5 only, in the settings and in any wiring
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set layer_faults {}
if {[[$tech findLayer $env(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_level} {
  lappend layer_faults "MAX_ROUTING_LAYER is $env(MAX_ROUTING_LAYER)"
}
if {[$block getMaxRoutingLayer] > $top_level} { lappend layer_faults "the database routes up to level [$block getMaxRoutingLayer]" }

# walk each routed wire with the wire decoder, since a wire does not list its layers
set decoder [odb::dbWireDecoder]
set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op ni $layer_ops} continue
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $top_level} { lappend layer_faults "[$net getName] on [$layer getName]"; break }
  }
}
verdict layers [expr {![llength $layer_faults]}] \
  "top signal layer $env(MAX_ROUTING_LAYER), $routed routed nets, [llength $layer_faults] faults [lrange $layer_faults 0 3]"

# scan: every scan flop enabled by the scan guard, and the chains once stitched
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
# the net behind a chain of buffers, delay cells and inverter pairs that repair may have put in
proc through_buffers {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_inv* $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  if {$inverted} { return "" }
  return $net
}
# The scan guard's two cells drive the enables: the core one for clk, the register-port one for reg_clk.
# Clock gates on tck (the TAP's) keep their test enable tied low, since no TAP flop is scanned.
source flow/scripts/clock_root.tcl
set enables {}
foreach name [list $env(SCAN_ENABLE_CORE) $env(SCAN_ENABLE_REGISTER)] {
  set cell [$block findInst $name]
  if {$cell ne "NULL" && [[$cell findITerm X] getNet] ne "NULL"} { lappend enables [[$cell findITerm X] getNet] }
}
set scan_flops 0
set off_enable {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL"} continue
  set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
  if {$flop} { incr scan_flops }
  set net [$sce getNet]
  if {$net ne "NULL" && [through_buffers $net] in $enables} continue
  if {!$flop && [clock_root [[$inst findITerm CLK] getNet]] eq "tck"} continue
  lappend off_enable [$inst getName]
}
verdict scan-enable [expr {[llength $enables] == 2 && ![llength $off_enable]}] \
  "$scan_flops scan flops, [llength $off_enable] cells whose SCE is not a scan enable of the guard [lrange $off_enable 0 3]"
set stitched 0
set chain_faults {}
set chained 0
for {set chain 0} {$chain < 17} {incr chain} {
  set net [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$net eq ""} { incr stitched; lappend chain_faults "chain $chain inverted at scan_out"; continue }
  set driver [driver_of $net]
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  incr stitched
  set length 0
  set seen {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {$net ne [[$block findBTerm "scan_in\[$chain\]"] getNet]} { lappend chain_faults "chain $chain ends at net [$net getName]" }
      break
    }
    set flop [$driver getInst]
    if {[dict exists $seen [$flop getName]]} { lappend chain_faults "chain $chain loops"; break }
    dict set seen [$flop getName] 1
    set scd [$flop findITerm SCD]
    if {$scd eq "NULL"} { lappend chain_faults "chain $chain passes [$flop getName]"; break }
    incr length
    set net [through_buffers [$scd getNet]]
    if {$net eq ""} { lappend chain_faults "chain $chain inverted before [$flop getName]"; break }
  }
  incr chained $length
}
if {!$stitched} {
  if {![llength $judged]} { puts "check_floorplan: scan         not yet stitched: no scan output is driven by a chain" }
} else {
  verdict chains [expr {$stitched == 17 && ![llength $chain_faults] && $chained == $scan_flops}] \
    "$stitched of 17 chains, $chained of $scan_flops scan flops on them [lrange $chain_faults 0 3]"
}

# the timer: no unconstrained endpoint, and no constraint that names nothing
set report $reports/check_setup.txt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set text [read $stream]
close $stream
set loose [regexp -all -line {^\s+\S} $text]
verdict endpoints [expr {$loose == 0}] "check_setup lists $loose unconstrained endpoints ($report)"
verdict constraints [expr {![llength $empty_queries]}] "[llength $empty_queries] queries name nothing [lrange $empty_queries 0 3]"

# a named check that never ran is a failure
foreach name $judged {
  if {[lsearch -index 0 $results $name] < 0} { verdict $name 0 "no such check" }
}
if {[llength $results] == 1} {
  lassign [lindex $results 0] name ok text
  puts "check_floorplan: [expr {$ok ? "PASS" : "FAIL"}] $name $text"
  exit [expr {!$ok}]
}
if {$failures} {
  puts "check_floorplan: FAIL $failures of [llength $results] checks"
  exit 1
}
puts "check_floorplan: PASS all [llength $results] checks"
