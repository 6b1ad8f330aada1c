# Clock gating share

set limit 90.0
set design $env(GATING_DESIGN)
proc say {text} { puts "check_gating: $text" }
proc fail {text} {
  say "FAIL $text"
  exit 1
}

# libraries and the design, a DEF or a netlist
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
  read_liberty $env(KIT_DIR)/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $env(SLOW_LIB_FILES) { read_liberty $lib }
if {![file exists $design]} { fail "$design is missing" }
say "reading $design"
if {[string match *.def $design]} {
  read_def $design
} else {
  read_verilog $design
  link_design $env(DESIGN_NAME)
}
set block [ord::get_db_block]
say "[clock format [clock seconds] -format %T] loaded [llength [$block getInsts]] instances"

# buffers and inverters, by Liberty function
set passes [dict create]
proc passes_clock {master} {
  global passes
  set name [$master getName]
  if {![dict exists $passes $name]} {
    set cell [get_lib_cells -quiet */$name]
    dict set passes $name [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $passes $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc is_gate {master} { expr {[$master getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} }

# A gate whose enable is held high by a constant stops nothing, so its flops count as ungated.
proc tied_high {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [expr {![llength [$net getBTerms]]}] }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq "sg13g2_tiehi"} { return 1 }
    if {![passes_clock $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# source of a clock net through buffers and inverters: gate, port or another cell
set sources [dict create]
proc clock_source {net} {
  global sources
  set start $net
  if {[dict exists $sources [$start getName]]} { return [dict get $sources [$start getName]] }
  set result ""
  while {$result eq ""} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      set result [expr {[llength $ports] ? [list port [[lindex $ports 0] getName]] : [list open [$net getName]]}]
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_gate $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set enable [[$inst findITerm GATE] getNet]
      set result [expr {$enable ne "NULL" && [tied_high $enable] ? [list tied [$inst getName]] : [list gate [$inst getName]]}]
    } elseif {[passes_clock $master]} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} { set result [list open [$inst getName]] }
    } else {
      set result [list cell "[$master getName]/[[$driver getMTerm] getName]"]
    }
  }
  dict set sources [$start getName] $result
  return $result
}

# clock pins of each register master, from Liberty
set clock_pins [dict create]
proc clock_terms {inst} {
  global clock_pins
  set name [[$inst getMaster] getName]
  if {![dict exists $clock_pins $name]} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} { lappend pins [get_property $pin lib_pin_name] }
    }
    dict set clock_pins $name $pins
  }
  lmap pin [dict get $clock_pins $name] {$inst findITerm $pin}
}

# Spare cells: named spare_, every input on a net of spare tie cells alone, every output unloaded. A cell that
# has the name without that shape fails the check, because it would be functional logic counted apart.
proc is_tie {master} { expr {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} }
proc spare_fault {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return "output $pin is loaded" }
      continue
    }
    if {$net eq "NULL"} { return "input $pin is on no net" }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tie [[$driver getInst] getMaster]] || ![string match spare_* [[$driver getInst] getName]]} {
      return "input $pin is on [$net getName], not on a spare tie"
    }
    if {[llength [$net getBTerms]]} { return "tie net [$net getName] reaches a port" }
    foreach load [$net getITerms] {
      if {![string match spare_* [[$load getInst] getName]]} { return "tie net [$net getName] also feeds [[$load getInst] getName]" }
    }
  }
  return ""
}
set spares [dict create]
set false_spares {}
set spare_ties 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[is_tie [$inst getMaster]]} {
    incr spare_ties
    continue
  }
  set fault [spare_fault $inst]
  if {$fault eq ""} { dict set spares [$inst getName] [[$inst getMaster] getName] } else { lappend false_spares "[$inst getName]: $fault" }
}
set spare_gates [llength [lmap inst [dict keys $spares] {expr {[dict get $spares $inst] in {sg13g2_slgcp_1 sg13g2_lgcp_1} ? $inst : [continue]}}]]

# unit and register group of a flop name
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  set parts [split $name "./"]
  expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}
}
proc group_of {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name "" name
  return $name
}

# registers: flops and latches count, macros are listed apart
set flops 0
set latches 0
set gated 0
set spare_flops 0
set by_unit [dict create]
set by_group [dict create]
set by_source [dict create]
set macros {}
set level_sensitive [lmap cell [all_registers -cells -level_sensitive] {get_full_name $cell}]
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} { fail "register [get_full_name $cell] not found in the database" }
  set terms [clock_terms $inst]
  if {![llength $terms]} { fail "register [$inst getName] has no clock pin" }
  set behind 1
  set reasons {}
  foreach term $terms {
    set net [$term getNet]
    set source [expr {$net eq "NULL" ? [list open [$inst getName]] : [clock_source $net]}]
    if {[lindex $source 0] ne "gate"} {
      set behind 0
      lappend reasons [join $source " "]
    }
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $behind]
    continue
  }
  if {[get_full_name $cell] in $level_sensitive} { incr latches } else { incr flops }
  if {$behind} { incr gated; continue }

  # Spare flops count as ungated, since their clock is tied low, and are listed apart.
  if {[dict exists $spares [$inst getName]]} {
    incr spare_flops
    dict incr by_unit (spares)
    dict incr by_group (spares)
    dict incr by_source "spare, clock tied low"
    continue
  }
  dict incr by_unit [unit_of [$inst getName]]
  dict incr by_group [group_of [$inst getName]]
  foreach reason [lsort -unique $reasons] { dict incr by_source $reason }
}
set total [expr {$flops + $latches}]
if {!$total} { fail "no flops found in $design" }
set share [expr {100.0 * $gated / $total}]
set gates 0
foreach inst [$block getInsts] { if {[is_gate [$inst getMaster]]} { incr gates } }

# figures and the ungated flops by unit, source and group
say [format "%d flops and %d latches, %d behind one of %d clock gates (%.2f%%), %d ungated, %d of them spares" \
  $flops $latches $gated [expr {$gates - $spare_gates}] $share [expr {$total - $gated}] $spare_flops]
if {[dict size $spares]} {
  say "spare cells: [dict size $spares] and $spare_ties ties, with $spare_flops flops counted in the share and $spare_gates clock gates left\
    out of the gates"
}
set macro_gated [llength [lsearch -all -index 1 $macros 1]]
say "SRAM macros, not in the share: $macro_gated of [llength $macros] clocked through a gate"
say "ungated flops by clock source"
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $by_source] {
  say [format "  %6d  %s" $count $source]
}
say "ungated flops by unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  say [format "  %6d  %s" $count $unit]
}
say "ungated flops by register group, largest 30 of [dict size $by_group]"
foreach {group count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_group] 0 59] {
  say [format "  %6d  %s" $count $group]
}

if {[llength $false_spares]} {
  fail "[llength $false_spares] cells named as spares are not, first [lindex $false_spares 0]"
}
if {$share < $limit} {
  fail [format "%.2f%% of %d flops behind clock gates in %s, under %.0f%%" $share $total $design $limit]
}
say [format "PASS %.2f%% of %d flops behind clock gates in %s (at least %.0f%%), %d spare flops among them" \
  $share $total $design $limit $spare_flops]
