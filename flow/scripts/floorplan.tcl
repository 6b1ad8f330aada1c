# Floorplan

source flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] { if {[set site [$lib findSite $env(PLACE_SITE)]] ne "NULL"} break }
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set keep_out $env(KEEP_OUT_SIZE)
set margin $env(CORE_MARGIN)

# count cells as they will stand after the scan swap
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [dict get $scan_twin [$master getName]]
    set skip 0
    foreach pattern $env(SCAN_SKIP) {
      if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {!$skip} {
      set twin_master [[ord::get_db] findMaster $twin]
      set scan_growth [expr {$scan_growth + double([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
puts [format "floorplan: cells %.0f um2 (%.0f more after the scan swap), macros %.0f um2" $cell_area $scan_growth $macro_area]

# size the outline, or take the frozen one
if {$env(DIE_AREA) ne ""} {
  lassign $env(DIE_AREA) die_lx die_ly die_width die_height
} else {
  set placeable [expr {($cell_area + $scan_growth + $macro_area) * 100.0 / $env(CORE_UTILIZATION)}]
  set core_needed [expr {$placeable + ($keep_out - $margin) * ($keep_out - $margin)}]
  set core_width [expr {sqrt($core_needed / $env(CORE_ASPECT_RATIO))}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_width * $env(CORE_ASPECT_RATIO) + 2 * $margin}]
}
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set sites [expr {int(($die_width - 2 * $margin_x) / $site_width)}]
set rows [expr {int(($die_height - 2 * $margin_y) / $row_height)}]
set die_width [expr {round((2 * $margin_x + $sites * $site_width) * 100) / 100.0}]
set die_height [expr {round((2 * $margin_y + $rows * $row_height) * 100) / 100.0}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $sites * $site_width}]
set core_uy [expr {$margin_y + $rows * $row_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$core_lx $core_ly $core_ux $core_uy" -site $env(PLACE_SITE)

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# keep-out for the fuse bank, north-east
# The fuse bank owns this square at the chip level, so it blocks placement and every metal, grid included.
set keep_lx [expr {$die_width - $keep_out}]
set keep_ly [expr {$die_height - $keep_out}]
create_blockage -region "$keep_lx $keep_ly $core_ux $core_uy"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [ord::microns_to_dbu $keep_lx] [ord::microns_to_dbu $keep_ly] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# macros by master and instance name
proc find_macros {name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $name_pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# A column of macros turned so that their pin edge faces east (R90) or west (R270), stacked from y_start
# upwards (or downwards from y_start when the step is negative); returns the column's width.
proc place_column {insts x y_start step orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width 0.0
  set y $y_start
  foreach inst $insts {
    set master [$inst getMaster]
    set w [expr {double([$master getHeight]) / $dbu}]
    set h [expr {double([$master getWidth]) / $dbu}]
    if {$step < 0} { set y [expr {$y - $h}] }
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient
    if {$step > 0} { set y [expr {$y + $h + $step}] } else { set y [expr {$y + $step}] }
    set width [expr {max($width, $w)}]
  }
  return $width
}

proc column_height {insts gap} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {-$gap}]
  foreach inst $insts { set height [expr {$height + double([[$inst getMaster] getWidth]) / $dbu + $gap}] }
  return $height
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc area_of {prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0 && ![[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

set node_buffer [find_macros u_node_buffer.*]
set walk_state [concat [find_macros u_walk_state.*] [find_macros u_error_log.*]]
set epoch_column [concat [find_macros u_epoch.*] [find_macros u_rewalk_queue.*]]
set halo $env(MACRO_HALO)
set gap [expr {2 * $halo}]
set channel $env(MACRO_CHANNEL)

# widths of the strips, west to east
set strip_width [dict create]
foreach {name insts columns} [list node_buffer $node_buffer 2 walk_state $walk_state 4 epoch $epoch_column 1] {
  set per_column [expr {int(ceil(double([llength $insts]) / $columns))}]
  set width 0.0
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $insts [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]
    set w 0.0
    foreach inst $column { set w [expr {max($w, double([[$inst getMaster] getHeight]) / $dbu)}] }
    set width [expr {$width + $w}]
  }
  dict set strip_width $name $width
}
set node_buffer_width [expr {[dict get $strip_width node_buffer] + $channel}]
set walk_state_width [expr {[dict get $strip_width walk_state] + 2 * $channel + $gap}]
set epoch_width [expr {[dict get $strip_width epoch] + $env(EPOCH_CHANNEL)}]

# engines of the sizing parameter, found by their instance names
# Up to three engines stand in the west field, between the node buffers that they read and the dispatch in the
# walk-state channel, so that no load bus crosses the walk-state strip. Only a fourth and later engine goes to
# the east field; with three the east field stays empty and its width goes to the east logic.
set engines {}
foreach inst [$block getInsts] {
  if {[regexp {^g_engine\[([0-9]+)\]\.} [plain_name $inst] -> e]} { dict set engines $e 1 }
}
set engines [lsort -integer [dict keys $engines]]
set engine_count [llength $engines]
set west_engines [lrange $engines 0 2]
set east_engines [lrange $engines 3 end]

# engine fields sized for their engines at ENGINE_GUIDE_DENSITY over the core's height
set west_area 0.0
foreach e $west_engines { set west_area [expr {$west_area + [area_of "g_engine\[$e\]."]}] }
set east_area 0.0
foreach e $east_engines { set east_area [expr {$east_area + [area_of "g_engine\[$e\]."]}] }
set growth [expr {1.0 + $scan_growth / $cell_area}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set west_width [expr {$west_area * $growth / $env(ENGINE_GUIDE_DENSITY) / $core_height}]
set east_width [expr {$east_area * $growth / $env(ENGINE_GUIDE_DENSITY) / $core_height}]

# root-copy fences sized at ROOT_FENCE_DENSITY over the core's height
set fence_widths {}
for {set c 0} {$c < 3} {incr c} {
  set area [area_of "u_root_tmr.g_copy\[$c\]."]
  lappend fence_widths [expr {ceil($area * $growth / $env(ROOT_FENCE_DENSITY) / $core_height / 0.48) * 0.48}]
}
set root_width [expr {[tcl::mathop::+ {*}$fence_widths] + 2 * $env(ROOT_FENCE_GAP) + $halo}]

set east_logic [expr {$core_width - $env(AXI_FIELD_WIDTH) - $node_buffer_width - $walk_state_width - $epoch_width \
  - $west_width - $east_width - $root_width}]
puts [format "floorplan: %d engines, west field %.0f um, east field %.0f um, roots %.0f um, east logic %.0f um" \
  $engine_count $west_width $east_width $root_width $east_logic]
if {$east_logic < 2 * $channel} {
  puts "floorplan: ERROR the engine fields leave [format %.0f $east_logic] um for the east logic"
  exit 1
}

# snap to the rows and sites
proc snap_x {x} { expr {round($x / 0.48) * 0.48} }
proc snap_y {y} { expr {round($y / 3.78) * 3.78} }

# node-buffer strip: two columns facing their shared channel
set x [snap_x [expr {$core_lx + $env(AXI_FIELD_WIDTH)}]]
set half [expr {[llength $node_buffer] / 2}]
set west_column [lrange $node_buffer 0 [expr {$half - 1}]]
set east_column [lrange $node_buffer $half end]
set y [snap_y [expr {$core_ly + ($core_height - [column_height $west_column $gap]) / 2}]]
set w [place_column $west_column $x $y $gap R90]
set x [snap_x [expr {$x + $w + $channel}]]
set w [place_column $east_column $x $y $gap R270]
set node_buffer_east [expr {$x + $w}]

# west engine field
set west_field [list $node_buffer_east [expr {$node_buffer_east + $west_width}]]

# walk-state strip: two pairs of columns, each pair facing its channel, hung from the north edge
set x [snap_x [expr {[lindex $west_field 1]}]]
set per_column [expr {int(ceil([llength $walk_state] / 4.0))}]
for {set c 0} {$c < 4} {incr c} {
  set column [lrange $walk_state [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]
  set orient [expr {$c % 2 == 0 ? "R90" : "R270"}]
  set top [expr {floor($core_uy / 3.78) * 3.78}]
  set w [place_column $column $x $top -$gap $orient]
  set step [expr {$c % 2 == 0 ? $channel : $gap}]
  if {$c < 3} { set x [snap_x [expr {$x + $w + $step}]] } else { set x [expr {$x + $w}] }
}
set walk_state_east $x

# east engine field, east logic, and the epoch column flush with the east edge under the keep-out
set east_field [list $walk_state_east [expr {$walk_state_east + $east_width}]]
set x [snap_x [expr {$core_ux - [dict get $strip_width epoch]}]]
if {$x + [dict get $strip_width epoch] > $core_ux} { set x [expr {$x - 0.48}] }
set epoch_west $x
place_column $epoch_column $x [snap_y [expr {$core_ly + $halo}]] $gap R270
set epoch_top [expr {$core_ly + $halo + [column_height $epoch_column $gap]}]
if {$epoch_top + $halo > $keep_ly} {
  puts "floorplan: ERROR the epoch column reaches [format %.0f $epoch_top] um, above the keep-out at [format %.0f $keep_ly] um"
  exit 1
}
foreach inst [concat $node_buffer $walk_state $epoch_column] {
  $inst setPlacementStatus FIRM
}

# rows around the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# regions and their members
proc add_region {name type box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  lassign [lmap v $box {ord::microns_to_dbu $v}] lx ly ux uy
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  return [llength $members]
}

proc insts_with_prefix {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0} { lappend found $inst }
  }
  return $found
}

# root copies: exclusive fences side by side east of the engine fields, apart by ROOT_FENCE_GAP
# The three copies are voted, so one particle track must not reach two of them. The vote and the next
# value run bit by bit across all three, so the fences stand as columns over the core's height with the
# voter in the gaps between them; in a row under the walk-state strip the vote spanned 1.4 mm in a band
# 420 um high, and global routing overflowed there.
set x [snap_x [expr {[lindex $east_field 1] + $halo}]]
for {set c 0} {$c < 3} {incr c} {
  set w [lindex $fence_widths $c]
  set members [insts_with_prefix "u_root_tmr.g_copy\[$c\]."]
  set count [add_region root_copy_$c EXCLUSIVE [list $x $core_ly [expr {$x + $w}] $core_uy] $members]
  puts [format "floorplan: root copy %d fenced in %.0f x %.0f um with %d cells" $c $w $core_height $count]
  set x [snap_x [expr {$x + $w + $env(ROOT_FENCE_GAP)}]]
}

# engine placement guides, north to south in each field, three to a column
# A seventh engine takes a second column in the east field, and no guide reaches into the keep-out.
proc guide_engines {engines field} {
  global core_ly core_uy keep_lx keep_ly
  if {![llength $engines]} return
  lassign $field lx ux
  set bottom $core_ly
  set columns [expr {int(ceil([llength $engines] / 3.0))}]
  set column_width [expr {($ux - $lx) / $columns}]
  for {set i 0} {$i < [llength $engines]} {incr i} {
    set e [lindex $engines $i]
    set column [expr {$i / 3}]
    set in_column [expr {min(3, [llength $engines] - 3 * $column)}]
    set height [expr {($core_uy - $bottom) / $in_column}]
    set row [expr {$i % 3}]
    set box [list [expr {$lx + $column * $column_width}] [expr {$core_uy - ($row + 1) * $height}] \
      [expr {$lx + ($column + 1) * $column_width}] [expr {$core_uy - $row * $height}]]
    if {[lindex $box 3] > $keep_ly} { lset box 2 [expr {min([lindex $box 2], $keep_lx)}] }
    set count [add_region engine_$e INCLUSIVE $box [insts_with_prefix "g_engine\[$e\].u_mac_engine."]]
    puts [format "floorplan: engine %d guided to %.0f %.0f %.0f %.0f with %d cells" $e {*}$box $count]
  }
}
guide_engines $west_engines $west_field
guide_engines $east_engines $east_field

# pins on their edges
proc port_names {args} {
  set names {}
  foreach pattern $args { foreach port [get_ports $pattern] { lappend names [get_name $port] } }
  return $names
}
set keep_x [expr {int($keep_lx) - 1}]
set keep_y [expr {int($keep_ly) - 1}]
if {$env(PINS_FROM) eq ""} {
  set_io_pin_constraint -region left:* -pin_names [port_names m_axi_*]
  set_io_pin_constraint -region right:0-$keep_y -pin_names [port_names ntc_* vrd_*]
  set_io_pin_constraint -region top:0-$keep_x -pin_names [port_names key_*]
  set_io_pin_constraint -region bottom:* -pin_names [port_names reg_* tck tms tdi tdo trst_n scan_* test_mode clk rst_n]
  place_pins -hor_layers $env(IO_PLACER_H) -ver_layers $env(IO_PLACER_V) -corner_avoidance 30 \
    -exclude top:$keep_x-[expr {int($die_width)}] -exclude right:$keep_y-[expr {int($die_height)}]
} else {
  # take every signal pin where the given layout has it
  # The pin placer follows the netlist, so a new netlist of the same ports would move the pins that the
  # chip is built around.
  set stream [open $env(PINS_FROM)]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    puts "floorplan: no PINS section in $env(PINS_FROM)"
    exit 1
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set copied 0
  foreach entry [regexp -all -inline {\n\s*- \S+ [^;]*;} $pins] {
    if {![regexp {^\s*- (\S+) .*USE SIGNAL.*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*PLACED \( (-?\d+) (-?\d+) \) N} \
        $entry -> name layer x1 y1 x2 y2 px py]} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      puts "floorplan: pin $name of $env(PINS_FROM) is no port of the design"
      exit 1
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      puts "floorplan: port [$bterm getName] has no pin in $env(PINS_FROM)"
      exit 1
    }
  }
  puts "floorplan: $copied pins placed as in $env(PINS_FROM)"
}

# checkpoint
file mkdir $env(FLOW_DIR)
write_db $env(FLOW_DIR)/1_floorplan.odb
write_def $env(FLOW_DIR)/1_floorplan.def
