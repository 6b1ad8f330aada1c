# Placed cells by class

set layout $env(CELLS_LAYOUT)
if {![file exists $layout]} {
  puts "report_cells: no layout $layout"
  exit 1
}

# technology, cells and macros, with the typical Liberty for the cells' functions
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
}
read_liberty $env(TYP_LIB_FILES)
puts "report_cells: reading $layout"
if {[string match *.def $layout]} {
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# function of each master from Liberty
proc library_flag {master flag} {
  set cell [get_lib_cells -quiet */[$master getName]]
  if {![llength $cell]} { return 0 }
  return [get_property [lindex $cell 0] $flag]
}
proc is_tie {master} {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { return 0 }
    incr outputs
  }
  return [expr {$outputs == 1}]
}
set master_kind [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      set kind excluded
    } elseif {$type eq "CORE_ANTENNACELL"} {
      set kind antenna
    } elseif {[is_tie $master]} {
      set kind tie
    } elseif {[library_flag $master is_clock_gate]} {
      set kind gate
    } elseif {[library_flag $master is_sequential]} {
      set kind flop
    } elseif {[library_flag $master is_buffer] || [library_flag $master is_inverter]} {
      set kind buffer
    } else {
      set kind logic
    }
    dict set master_kind [$master getName] $kind
  }
}

# buffers and inverters that carry a tie cell's constant
set constant [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[dict get $master_kind [[$inst getMaster] getName]] eq "tie"} { lappend queue $inst }
}
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {[$load isOutputSignal] || [dict exists $constant [$next getName]]} continue
      if {[dict get $master_kind [[$next getMaster] getName]] ne "buffer"} continue
      dict set constant [$next getName] 1
      lappend queue $next
    }
  }
}

# class of every placed cell
# Buffers go by what they drive and by the names that the flow's steps give them: the tree builder drives
# clock nets, hold repair names its cells hold*, and the other repairs and the stitch step's fanout trees
# use their own prefixes or mark their cells as timing changes. Buffers under synthesis names count as logic.
set repair_names {^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|input|output|tree_)}
proc class_of {inst} {
  global master_kind constant repair_names
  set master [$inst getMaster]
  set kind [dict get $master_kind [$master getName]]
  switch $kind {
    macro { return macros }
    excluded { return excluded }
    antenna { return "antenna diodes" }
    tie { return "tie cells" }
    gate { return "clock gates" }
    flop { return flops }
    logic { return logic }
  }
  set name [$inst getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output ne "" && $output ne "NULL" && [$output getSigType] eq "CLOCK"} { return "clock tree" }
  if {[string match hold* $name] || [string match sg13g2_dlygate* [$master getName]]} { return "hold buffers" }
  if {[dict exists $constant $name]} { return "tie buffers" }
  if {[$inst getSourceType] eq "TIMING" || [regexp $repair_names $name]} { return "repair buffers" }
  return logic
}

set classes {logic flops "clock gates" "clock tree" "hold buffers" "repair buffers" "tie cells" "tie buffers" \
  "antenna diodes" others macros excluded}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set class [class_of $inst]
  if {$class ni $classes} { set class others }
  set master [$inst getMaster]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / 1e6}]
}
if {$unplaced} {
  puts "report_cells: $unplaced cells are not placed and are left out"
}

# the table, standard cells first
set cell_count 0
set cell_area 0.0
foreach class [lrange $classes 0 end-2] {
  incr cell_count [dict get $count $class]
  set cell_area [expr {$cell_area + [dict get $area $class]}]
}
set rule "[string repeat = 16]  [string repeat = 8]  [string repeat = 12]  [string repeat = 6]"
puts ""
puts "Placed cells of $layout"
puts ""
puts $rule
puts [format "%-16s  %8s  %12s  %6s" Class Cells "Area (um2)" Share]
puts $rule
foreach class [lrange $classes 0 end-2] {
  puts [format "%-16s  %8d  %12.0f  %5.1f%%" $class [dict get $count $class] [dict get $area $class] \
    [expr {100.0 * [dict get $area $class] / max($cell_area, 1e-9)}]]
}
puts [format "%-16s  %8d  %12.0f  %5.1f%%" "standard cells" $cell_count $cell_area 100.0]
puts [format "%-16s  %8d  %12.0f" macros [dict get $count macros] [dict get $area macros]]
puts $rule
puts ""
puts [format "Fill and decap cells, not counted: %d, %.0f um2" [dict get $count excluded] [dict get $area excluded]]
