# Power grid

set previous_stage 1_floorplan
source flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and the two top metals
# TopMetal2 lines are wider than 5 um, so pairs keep PDN_TM2_SPACING (over the 5 um of TM2.bR) between them.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $env(PDN_TM1_WIDTH) -pitch $env(PDN_TM1_PITCH) -offset 10 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $env(PDN_TM2_WIDTH) -pitch $env(PDN_TM2_PITCH) -offset 20 \
  -spacing $env(PDN_TM2_SPACING)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# core straps on Metal5, in a grid of their own after the rails
# Metal5 runs parallel to the rails. In the rails' grid, or in a grid built before it, the grid builder takes
# Metal5 as the layer that must join the rails, finds every rail between two straps unjoined and cannot repair
# it (PDN-0179). Built afterwards, the straps join TopMetal1 only and the rails keep their own via stacks.
# Each strap is centred on a rail of its net (an odd rail is VDD), so that those stacks pass through it.
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5 -width $env(PDN_M5_WIDTH) -pitch $env(PDN_M5_PITCH) \
  -offset $env(PDN_M5_OFFSET)

# inner TopMetal1 straps, one of each net midway between two of the core's, where PDN_TM1_INNER_WIDTH is set
# They carry the supply north-south beside the core's straps and join them over the Metal5 straps alone: they
# end at the core's edge, so no supply pin lands on one, and they cross TopMetal2 without vias, so that layer
# stays as it is. Nor do they join the rails, whose via stacks would block the signal layers below.
if {$env(PDN_TM1_INNER_WIDTH) ne ""} {
  add_pdn_stripe -grid straps -layer TopMetal1 -width $env(PDN_TM1_INNER_WIDTH) -pitch $env(PDN_TM1_PITCH) \
    -offset [expr {10 + $env(PDN_TM1_PITCH) / 4.0 + ($env(PDN_TM1_WIDTH) - $env(PDN_TM1_INNER_WIDTH)) / 2.0}]
  puts [format "grid: inner TopMetal1 straps %.2f um wide between the core's" $env(PDN_TM1_INNER_WIDTH)]
}
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Metal5 tracks that a pair of straps takes, each strap with a signal wire's spacing on both sides
proc metal5_share {width pitch} {
  set track 0.42
  set blocked [expr {2 * ceil(($width + 2 * 0.24 + 0.2) / $track)}]
  expr {100.0 * $blocked / floor($pitch / $track)}
}
puts [format "grid: core Metal5 straps %.2f um wide every %.2f um, %.0f%% of the Metal5 tracks" \
  $env(PDN_M5_WIDTH) $env(PDN_M5_PITCH) [metal5_share $env(PDN_M5_WIDTH) $env(PDN_M5_PITCH)]]

# Metal4 supply bars of a macro, as {bottom top} pairs across the turned macro, by net
proc supply_bars {master orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [$master getWidth]
  set bars [dict create VDD {} VSS {}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni {VDD! VDDARRAY! VSS!}} continue
    set net [dict get {VDD! VDD VDDARRAY! VDD VSS! VSS} [$mterm getName]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        if {$orient eq "R90"} {
          set bar [list [$box xMin] [$box xMax]]
        } else {
          set bar [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
        }
        if {[lsearch -exact [dict get $bars $net] $bar] < 0} { dict lappend bars $net $bar }
      }
    }
  }
  dict for {net list} $bars {
    dict set bars $net [lmap bar [lsort -integer -index 0 $list] {lmap v $bar {expr {double($v) / $dbu}}}]
  }
  return $bars
}

# macro grids: Metal5 stripes laid over every third (or second) supply bar pair
# The offset of a stripe counts to its centre line.
# The stripes take 22% to 31% of the Metal5 tracks over a strip, so that the buses that cross the strips on
# Metal5 keep most of them.
set grids {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set key "[$master getName] [$inst getOrient]"
  if {$key in $grids} continue
  lappend grids $key
  set orient [$inst getOrient]
  set bars [supply_bars $master $orient]
  set power [dict get $bars VDD]
  set ground [dict get $bars VSS]
  lassign [lindex $power 0] power_bottom power_top
  set bar_width [expr {$power_top - $power_bottom}]
  set bar_pitch [expr {[lindex $power 1 0] - $power_bottom}]
  foreach bar $ground { if {[lindex $bar 0] > $power_top} { set above $bar; break } }
  set spacing [expr {[lindex $above 0] - $power_top}]
  set every [expr {$bar_pitch > 15.0 ? 2 : 3}]
  set name "macro_[llength $grids]"
  define_pdn_grid -name $name -macro -cells [$master getName] -orient $orient -halo $env(MACRO_HALO) \
    -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid $name -layer Metal5 -width $bar_width -pitch [expr {$every * $bar_pitch}] \
    -offset [expr {$power_bottom + $bar_width / 2}] -spacing $spacing -starts_with POWER
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  puts [format "grid: %s %s, Metal5 stripes %.2f um wide every %.2f um from %.2f um, %.0f%% of the Metal5 tracks" \
    [$master getName] $orient $bar_width [expr {$every * $bar_pitch}] $power_bottom \
    [metal5_share $bar_width [expr {$every * $bar_pitch}]]]
}

pdngen -dont_add_pins

# remove the rail stack's top via where it stands beside a strap's via
# Where a Metal5 strap ends under a TopMetal1 line at a macro's halo, its own via is narrower than usual and
# stands off the rail stack's via on the same crossing, which breaks the TopVia1 spacing. The strap's via is
# kept, since a strap over 1.4 um wide needs two cuts, and the stack still joins the rail to the strap.
set removed 0
foreach net_name {VDD VSS} {
  set crossings {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1" || [[$via getBottomLayer] getName] ne "Metal5"} continue
      lassign [$box getViaXY] x y
      dict lappend crossings $y [list $x [expr {[$box xMax] - [$box xMin]}] $box [expr {[$box yMax] - [$box yMin]}]]
    }
  }
  dict for {y vias} $crossings {
    set vias [lsort -integer -index 0 $vias]
    for {set i 1} {$i < [llength $vias]} {incr i} {
      lassign [lindex $vias [expr {$i - 1}]] x0 width0 box0 height0
      lassign [lindex $vias $i] x1 width1 box1 height1
      if {$x1 == $x0 || $x1 - $x0 > ($width0 + $width1) / 2} continue
      odb::dbSBox_destroy [expr {$height0 < $height1 ? $box0 : $box1}]
      incr removed
    }
  }
}
puts "grid: $removed rail stack vias beside strap vias removed"

# remove single-cut rail stack vias that land on a strap
# Where a rail starts under the edge of a TopMetal1 line, its stack's top via has room for one cut only, but a
# Metal5 strap over 1.4 um wide needs two (minimum cut). The strap joins TopMetal1 at its other crossings.
set single 0
foreach net_name {VDD VSS} {
  set straps {}
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"
            && [string match *_1_1_* [$via getName]]} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal5" && [$box yMax] - [$box yMin] > 1.4 * $dbu} {
        lappend straps $box
      }
    }
  }
  foreach box $vias {
    lassign [$box getViaXY] x y
    foreach strap $straps {
      if {$x >= [$strap xMin] && $x <= [$strap xMax] && $y >= [$strap yMin] && $y <= [$strap yMax]} {
        odb::dbSBox_destroy $box
        incr single
        break
      }
    }
  }
}
puts "grid: $single single-cut vias on straps removed"

# shorten the TopMetal1 straps that end under the fuse bank's keep-out
# The grid builder stops them 0.91 um short of its obstruction, under the 1.64 um spacing of TopMetal1. The
# vias and metal patches of the rail stacks at their old ends go with them.
set keep_lx [expr {round(($die_width - $env(KEEP_OUT_SIZE)) * $dbu)}]
set keep_ly [expr {round(($die_height - $env(KEEP_OUT_SIZE)) * $dbu)}]
set tm1_layer [[ord::get_db_tech] findLayer TopMetal1]
set end_y [expr {$keep_ly - [$tm1_layer getSpacing]}]
set shortened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set near {}
    foreach box [$swire getWires] {
      if {[$box xMax] <= $keep_lx - [$tm1_layer getSpacing] || [$box yMax] <= $end_y || [$box yMin] >= $keep_ly} continue
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL" || [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend near $box
      }
    }
    foreach box $near {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        odb::dbSBox_create $swire $tm1_layer [$box xMin] [$box yMin] [$box xMax] $end_y STRIPE
        incr shortened
      }
      odb::dbSBox_destroy $box
    }
  }
}
puts "grid: $shortened TopMetal1 straps shortened at the keep-out"

# supply pins: three TopMetal2 pins a rail on the north edge and three on the south
# Each pin sits on the end of a TopMetal1 strap that runs out to the edge. A wide TopMetal1 feed joins the pin
# to the first TopMetal2 strap of its net through arrays of the grid's own via, because one via and a 3 um strap
# between a pin and the grid put over 30 mV of static drop on every cell.

# fill a rectangle with copies of a via, their cuts a cut spacing apart
proc tile_vias {swire via lx ly ux uy} {
  set cut_layer [[ord::get_db_tech] findLayer TopVia2]
  set spacing [$cut_layer getSpacing]
  set cuts {}
  set metal {}
  foreach box [$via getBoxes] {
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$box getTechLayer] getName] eq "TopVia2"} { lappend cuts $rect } else { lappend metal $rect }
  }
  foreach {name list} [list cut $cuts metal $metal] {
    set ${name}_lx [tcl::mathfunc::min {*}[lmap r $list {lindex $r 0}]]
    set ${name}_ly [tcl::mathfunc::min {*}[lmap r $list {lindex $r 1}]]
    set ${name}_ux [tcl::mathfunc::max {*}[lmap r $list {lindex $r 2}]]
    set ${name}_uy [tcl::mathfunc::max {*}[lmap r $list {lindex $r 3}]]
  }
  set pitch_x [expr {(($cut_ux - $cut_lx + $spacing + 4) / 5) * 5}]
  set pitch_y [expr {(($cut_uy - $cut_ly + $spacing + 4) / 5) * 5}]
  set count 0
  for {set y [expr {$ly - $metal_ly}]} {$y + $metal_uy <= $uy} {incr y $pitch_y} {
    for {set x [expr {$lx - $metal_lx}]} {$x + $metal_ux <= $ux} {incr x $pitch_x} {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr count
    }
  }
  return $count
}

# remove the vias between TopMetal1 and TopMetal2 of a net inside a rectangle
proc clear_vias {swire lx ly ux uy} {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} { odb::dbSBox_destroy $box }
  }
}

set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set keep_lx [expr {$die_width - $env(KEEP_OUT_SIZE)}]
set pin_width [expr {$env(PDN_PIN_WIDTH) * $dbu}]
set pin_depth [expr {$env(PDN_PIN_DEPTH) * $dbu}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set straps {}
  set rails {}
  set via ""
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set block_via [$box getBlockVia]
      if {$block_via ne "NULL" && [[$block_via getTopLayer] getName] eq "TopMetal2" && $via eq ""} { set via $block_via }
      continue
    }
    if {[[$box getTechLayer] getName] eq "TopMetal1"} { lappend straps $box }
    if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend rails $box }
  }
  set feed_width [expr {round($env(PDN_FEED_WIDTH) * $dbu)}]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach edge {north south} {
    set span [expr {$edge eq "north" ? $keep_lx : $die_width}]
    foreach share {0.1667 0.5 0.8333} {
      set target [expr {$span * $share * $dbu}]
      set best ""
      foreach box $straps {
        set reaches [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        if {!$reaches} continue
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$best eq "" || abs($center - $target) < abs($best - $target)} { set best $center }
      }
      set lx [expr {$best - int($pin_width / 2)}]
      set ux [expr {$lx + int($pin_width)}]
      if {$edge eq "north"} {
        set ly [expr {[$die yMax] - int($pin_depth)}]
        set uy [$die yMax]
      } else {
        set ly [$die yMin]
        set uy [expr {[$die yMin] + int($pin_depth)}]
      }
      odb::dbSBox_create $swire $tm2 $lx $ly $ux $uy STRIPE

      # feed on TopMetal1 from the pin to the nearest TopMetal2 strap of the net
      set rail ""
      foreach box $rails {
        if {[$box xMin] > $best || [$box xMax] < $best || [$box yMax] - [$box yMin] >= [$box xMax] - [$box xMin]} continue
        if {$rail eq "" || ($edge eq "south" ? [$box yMin] < [$rail yMin] : [$box yMax] > [$rail yMax])} { set rail $box }
      }
      if {$rail eq ""} {
        puts "grid: no TopMetal2 strap of $net_name above the pin at x [expr {double($best) / $dbu}] um"
        exit 1
      }
      set feed_lx [expr {$best - $feed_width / 2}]
      set feed_ux [expr {$feed_lx + $feed_width}]
      if {$edge eq "north"} {
        set feed_ly [$rail yMin]
        set feed_uy [$die yMax]
      } else {
        set feed_ly [$die yMin]
        set feed_uy [$rail yMax]
      }
      odb::dbSBox_create $swire $tm1 $feed_lx $feed_ly $feed_ux $feed_uy STRIPE
      clear_vias $swire $feed_lx [$rail yMin] $feed_ux [$rail yMax]
      set cuts [tile_vias $swire $via [expr {max($feed_lx, $lx)}] $ly [expr {min($feed_ux, $ux)}] $uy]
      incr cuts [tile_vias $swire $via $feed_lx [$rail yMin] $feed_ux [$rail yMax]]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tm2 $lx $ly $ux $uy
      $bpin setPlacementStatus FIRM
      puts [format "grid: %s pin on the %s edge at x %.1f um, %d vias on its feed" $net_name $edge \
        [expr {double($best) / $dbu}] $cuts]
    }
  }
}

# checkpoint
write_db $env(FLOW_DIR)/2_grid.odb
write_def $env(FLOW_DIR)/2_grid.def
