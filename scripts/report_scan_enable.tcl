# Scan enable settling

# pick the layout, its parasitics and the corner
set layout [expr {[info exists env(SCAN_REPORT_LAYOUT)] ? $env(SCAN_REPORT_LAYOUT) : "$env(FLOW_DIR)/final"}]
set parasitics [expr {[info exists env(SCAN_REPORT_PARASITICS)] ? $env(SCAN_REPORT_PARASITICS) : $env(VIEWS_DIR)}]
set corner [expr {[info exists env(SCAN_REPORT_CORNER)] ? $env(SCAN_REPORT_CORNER) : "slow"}]
set spef $parasitics/$env(DESIGN_NAME)_$corner.spef
foreach file [list $layout/$env(DESIGN_NAME).odb $spef] {
  if {![file exists $file]} {
    puts "report_scan_enable: $file not found"
    exit 1
  }
}
puts "report_scan_enable: $layout at the $corner corner, parasitics $spef"

# read technology, cells and macros
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
}

# read the corner's Liberty, whose SRAM views name the fast corner at -55 C
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
foreach lib $env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
foreach macro $env(MACRO_NAMES) {
  read_liberty $env(KIT_DIR)/sg13g2_sram/lib/${macro}_${suffix}.lib
}

# read the layout, then the parasitics ahead of the constraints, whose port budgets count from the clock arrival
read_db $layout/$env(DESIGN_NAME).odb
read_spef $spef
set ::clock_tree_built 1

# time the capture mode with scan_en free
# Every mode holds scan_en by case analysis, so nothing times it. The case is lifted here and the port
# changes at the clk edge on its pin, with the modes' drive, derates and uncertainty. Each chain's enable
# is timed against its own clock only.
read_sdc flow/constraints/capture.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_input_delay 0.0 -clock reg_clk -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -to [get_clocks clk]
set shift_period 40.0
set clk_period [get_property [get_clocks clk] period]

# collect the pins that scan_en reaches through buffers, inverters and the guard's two gates
set block [ord::get_db_block]
set guard_gates {u_scan_guard.u_core_scan_cell u_scan_guard.u_register_scan_cell}
set queue [list [list [[$block findBTerm scan_en] getNet] port]]
set seen {}
set buffers 0
set pins {}
set kinds {}
set trees {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net tree
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set terminal [[$iterm getMTerm] getName]
    if {[$inst getName] in $guard_gates} {
      lappend queue [list [[$inst findITerm X] getNet] [$inst getName]]
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $tree] }
      }
      continue
    }
    set name "[$inst getName]/$terminal"
    if {[string match sg13g2_sdf* $master] && $terminal eq "SCE"} {
      set kind flop
    } elseif {[string match sg13g2_*lgcp* $master] && $terminal eq "SCE"} {
      set kind gate
    } else {
      set kind other
      puts "report_scan_enable: scan_en also reaches $name ($master)"
    }
    lappend pins $name
    dict lappend kinds $kind $name
    dict lappend trees $tree $name
  }
}
if {![llength $pins]} {
  puts "report_scan_enable: scan_en reaches no pin"
  exit 1
}
set counts [lmap kind {flop gate other} {
  expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}}]
puts [format "report_scan_enable: scan_en reaches %d pins through %d buffers and inverters: %d flop scan enables, %d clock gate test enables, %d other" \
  [llength $pins] $buffers {*}$counts]
dict for {tree names} $trees {
  puts [format "report_scan_enable: %d of them behind %s" [llength $names] $tree]
}

# find the worst path to each pin from a start on one edge
# The settling time is the arrival plus setup and uncertainty less the clock arrival at the capturing pin, the
# least time from the change to the next edge of that pin's clock on its port. Times are in ns.
proc settling {label from pins} {
  set ends [find_timing_paths {*}$from -to [get_pins $pins] -path_delay max \
    -endpoint_path_count 1 -unique_paths_to_endpoint -group_path_count [expr {2 * [llength $pins]}]]
  set farthest {}
  set slowest {}
  set timed [dict create]
  foreach end $ends {
    set pin [string map {\\ {}} [get_full_name [$end pin]]]
    dict set timed $pin 1
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set clock [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e9}]
    set setup [expr {[$end margin] * 1e9}]
    set settle [expr {([$end target_clk_time] - [$end slack]) * 1e9}]
    set row [list $arrival $pin $clock $setup $settle]
    if {$farthest eq "" || $arrival > [lindex $farthest 0] + 1e-6} { set farthest $row }
    if {$slowest eq "" || $settle > [lindex $slowest 4] + 1e-6} { set slowest $row }
  }
  set untimed [lmap pin $pins {expr {[dict exists $timed [string map {\\ {}} $pin]] ? [continue] : $pin}}]
  if {[llength $untimed]} {
    puts "report_scan_enable: $label reaches [llength $untimed] pins with no check, first [lindex $untimed 0]"
  }
  if {$farthest eq ""} {
    puts "report_scan_enable: no timed path $label"
    exit 1
  }
  return [list $farthest $slowest [llength $ends]]
}

proc report_settling {label result} {
  global corner clk_period shift_period
  lassign $result farthest slowest count
  lassign $farthest arrival pin clock setup settle
  set line [format "report_scan_enable: %s %s, %d pins: farthest %.3f ns at %s (clock %.3f, setup %.3f)" \
    $corner $label $count $arrival $pin $clock $setup]
  lassign $slowest slow_arrival slow_pin slow_clock slow_setup slow_settle
  if {$slow_pin ne $pin} {
    append line [format ", slowest to settle %s (arrival %.3f, clock %.3f, setup %.3f)" \
      $slow_pin $slow_arrival $slow_clock $slow_setup]
  }
  append line [format ", settles in %.3f ns, margin %.3f ns at %.1f ns and %.3f ns at %.1f ns" \
    $slow_settle [expr {$clk_period - $slow_settle}] $clk_period [expr {$shift_period - $slow_settle}] $shift_period]
  puts $line
}

# time the two changes of scan_en
set to_capture [settling "from scan_en falling" [list -fall_from [get_ports scan_en]] $pins]
report_settling "shift to capture, scan_en falling" $to_capture
set to_shift [settling "from scan_en rising" [list -rise_from [get_ports scan_en]] $pins]
report_settling "capture to shift, scan_en rising" $to_shift

# find the earliest arrival, which sets how soon after an edge scan_en may change
# A change right at an edge reaches the nearest flops ahead of their own clock, so that they take the new value
# one edge early. The soonest change after the edge on the port is the worst hold slack turned round.
set earliest {}
foreach end [find_timing_paths -from [get_ports scan_en] -to [get_pins $pins] -path_delay min -group_path_count 1 \
    -endpoint_path_count 1] {
  if {$earliest eq "" || [$end slack] < [lindex $earliest 0]} {
    set earliest [list [$end slack] [string map {\\ {}} [get_full_name [$end pin]]] [$end data_arrival_time] \
      [expr {[$end target_clk_arrival] - [$end target_clk_time]}] [$end margin]]
  }
}
lassign $earliest hold_slack early_pin early_arrival early_clock hold
set soonest [expr {max(0.0, -$hold_slack * 1e9)}]
puts [format "report_scan_enable: %s earliest %.3f ns at %s (clock %.3f, hold %.3f), so a change waits %.3f ns after an edge" \
  $corner [expr {$early_arrival * 1e9}] $early_pin [expr {$early_clock * 1e9}] [expr {$hold * 1e9}] $soonest]

# time the guard's clear register, which the layout's repairs held to one clk period
set guard_starts [lmap pin [get_fanin -to [get_pins u_scan_guard.u_core_scan_cell/*] -startpoints_only] {
  expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]
if {[llength $guard_starts] && [dict exists $trees u_scan_guard.u_core_scan_cell]} {
  report_settling "from [get_full_name [get_cells -of_objects [lindex $guard_starts 0]]]" \
    [settling "from the guard register" [list -from $guard_starts] [dict get $trees u_scan_guard.u_core_scan_cell]]
}

# print the corner's line with the farther arrival and the longer settling of the two changes
set farthest [expr {[lindex $to_capture 0 0] >= [lindex $to_shift 0 0] ? [lindex $to_capture 0] : [lindex $to_shift 0]}]
set slowest [expr {[lindex $to_capture 1 4] >= [lindex $to_shift 1 4] ? [lindex $to_capture 1] : [lindex $to_shift 1]}]
lassign $farthest arrival pin
lassign $slowest slow_arrival slow_pin clock setup settle
puts [format "scan_enable %s: farthest %.3f ns at %s; settles in %.3f ns at %s (clock %.3f, setup %.3f); margin %.3f ns at clk %.1f ns, %.3f ns at shift %.1f ns; changes %.3f ns after an edge at the soonest" \
  $corner $arrival $pin $settle $slow_pin $clock $setup \
  [expr {$clk_period - $settle}] $clk_period [expr {$shift_period - $settle}] $shift_period $soonest]
