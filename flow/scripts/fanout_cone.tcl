# Cones of buffers behind large nets, as the stitch step finds them for its balanced trees

# the sinks behind a net through buffers, with the buffers and nets on the way; a cone that reaches a clock
# pin counts as none
proc fanout_cone {net} {
  global cone_sinks cone_buffers cone_nets
  if {[info exists cone_sinks($net)]} { return $cone_sinks($net) }
  set sinks 0
  set buffers {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} { set sinks -1000000000 }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        incr sinks [fanout_cone $output]
        lappend buffers [$inst getName] {*}$cone_buffers($output)
        lappend nets [$output getName] {*}$cone_nets($output)
        continue
      }
    }
    incr sinks
  }
  set cone_sinks($net) $sinks
  set cone_buffers($net) $buffers
  set cone_nets($net) $nets
  return $sinks
}

# the heads of cones of at least this many sinks: signal nets not driven by a buffer, and driven by a cell
# whose name matches one of the patterns where any are given
proc fanout_tree_heads {block least {drivers {}}} {
  set heads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set driver_name ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
        set driver_name [[$iterm getInst] getName]
      }
    }
    if {[string match sg13g2_buf_* $driver]} continue
    if {[llength $drivers] && ![llength [lmap pattern $drivers {expr {[string match $pattern $driver_name] ? 1 : [continue]}}]]} continue
    if {[fanout_cone $net] >= $least} { lappend heads $net }
  }
  return $heads
}
