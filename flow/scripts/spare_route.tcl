# Spare cells: groups planned, checked and tied beside the release's wires held fast

# The router moves wires of other nets to make way, even under dont_touch, and finds ways into pins as if
# those wires could move. In this scratch copy, read from the release's DEF, every net of the release is a
# special net, whose wires the router keeps. The spares are placed and checked and the ties routed here;
# only the plan and the ties' wires are taken into the release's database.
set_thread_count $env(NUM_CORES)
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
}
read_def $env(SPARE_BASE_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $env(FLOW_DIR)/reports
file mkdir $reports
source flow/scripts/spare_cells.tcl
source $env(SPARE_HOOKS)

# turn a net's routed wire into special wiring of the same shapes
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

# hold every routed net of the release; a net without wire has nothing to hold
set held 0
set shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $net
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
foreach net $unrouted {
  odb::dbNet_destroy $net
}
puts "spare: $held nets of the release held with $shapes shapes, [llength $unrouted] without wire left out"

# keep the ties off a way into each unloaded output, which the plan keeps clear of the release's wires: the
# Metal2 of a via at its place on the pin and of the wire that leaves it, and the Metal3 pad of a via up from
# that wire, are blocked while the ties are routed
proc reserve_outputs {plan {groups {}}} {
  set dbu $::dbu
  set tech [$::db getTech]
  set blocks {}
  set file [open $plan]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "access"} {
      continue
    }
    lassign $line kind group inst pin x y landing
    if {[llength $groups] > 0 && "spare_$group" ni $groups} {
      continue
    }
    foreach {layer at half_x half_y} [list Metal2 $y 0.1 0.35 Metal3 $landing 0.145 0.1] {
      lappend blocks [odb::dbObstruction_create $::block [$tech findLayer $layer] \
        [expr {round(($x - $half_x) * $dbu)}] [expr {round(($at - $half_y) * $dbu)}] \
        [expr {round(($x + $half_x) * $dbu)}] [expr {round(($at + $half_y) * $dbu)}]]
    }
  }
  close $file
  return $blocks
}

# join the given unloaded outputs two by two within each group, a last odd one to the group's last pair
proc join_outputs {pins_by_group} {
  set nets {}
  foreach group [lsort [dict keys $pins_by_group]] {
    set pins [dict get $pins_by_group $group]
    if {[llength $pins] < 2} {
      continue
    }
    for {set k 0} {$k + 1 < [llength $pins]} {incr k 2} {
      set net [odb::dbNet_create $::block spare_trial_${group}_[expr {$k / 2}]]
      $net setSigType SIGNAL
      [lindex $pins $k] connect $net
      [lindex $pins [expr {$k + 1}]] connect $net
      lappend nets $net
    }
    if {[llength $pins] % 2 == 1} {
      [lindex $pins end] connect [lindex $nets end]
    }
  }
  return $nets
}

# spares whose unloaded outputs the router cannot enter once the ties are routed: with the ties held too,
# trial nets join the outputs in pairs and are routed; the router names at most 21 pins without access a
# stop, so those are taken out and the rest tried again, and a trial pin left beside a violation fails too
proc outputs_shut_in {cells report} {
  trial_begin
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      hold_net $net
    }
  }
  set open [dict create]
  foreach inst $cells {
    regexp {^spare_([^_]+(?:_[0-9]+)?)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        dict lappend open $group $iterm
      }
    }
  }
  set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
  set shut {}
  while {1} {
    set trials [join_outputs $open]
    global_route -allow_congestion
    file delete -force $report
    lassign [route_naming_shut_pins $report 0] named left failure
    set fresh [lmap pin $named {expr {$pin in $shut ? [continue] : $pin}}]
    if {[llength $fresh] == 0} {
      break
    }
    lappend shut {*}$fresh
    foreach net $trials {
      odb::dbNet_destroy $net
    }
    set kept [dict create]
    dict for {group pins} $open {
      foreach iterm $pins {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $shut} {
          dict lappend kept $group $iterm
        }
      }
    }
    set open $kept
  }

  # trial pins that the route left open, and those beside a violation that it left
  foreach net $trials {
    foreach iterm [$net getITerms] {
      if {![wire_reaches $net $iterm]} {
        lappend shut "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
        {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      foreach source $sources {
        if {![regexp {^net:(spare_trial_\S+)$} $source -> name]} {
          continue
        }
        foreach iterm [[$::block findNet $name] getITerms] {
          set pin [$iterm getBBox]
          set near [expr {0.5 * $::dbu}]
          if {[$pin xMin] - $near <= $x2 * $::dbu && [$pin xMax] + $near >= $x1 * $::dbu
              && [$pin yMin] - $near <= $y2 * $::dbu && [$pin yMax] + $near >= $y1 * $::dbu} {
            lappend shut "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }
  trial_undo
  set_routing_layers -signal Metal2-Metal3
  return [lsort -unique [lmap pin $shut {lindex [split $pin /] 0}]]
}

# The ties may cross on Metal3 where Metal2 alone cannot join them, and never higher, so that the layers
# from Via3 up stay the release's.
set_routing_layers -signal Metal2-Metal3

# rounds: plan, place, check; a group whose cells fail moves away from them
index_fillers
set plan $reports/spare_plan.tsv
set exclude $reports/spare_excluded.txt
set file [open $exclude w]
puts $file "# boxes in um in which a spare failed the router's check"
close $file
set moved_groups {}
for {set round 1} {$round <= 6} {incr round} {
  plan_groups $plan $exclude
  set saved_fillers $fillers
  trial_begin
  lassign [place_plan $plan] cells removed

  # the placed spares against the release, before any tie is routed
  set check $reports/spare_check_$round.rpt
  detailed_route -check_only -output_drc $check -verbose 0
  set hits [spare_violations $check $cells]
  set shut {}

  # then the ties on Metal2, with Metal1 into the pins; a pin that the router cannot enter fails its spare
  if {[llength $hits] == 0} {
    set ties [lmap net [connect_ties $plan] {$net getName}]
    set reserved [reserve_outputs $plan]
    keep_nets_on_layers $ties Metal2
    global_route -allow_congestion
    set route_report $reports/spare_route_drc_$round.rpt
    lassign [route_naming_shut_pins $route_report 1] pins left route_error
    set shut [lsort -unique [lmap pin $pins {lindex [split $pin /] 0}]]
    foreach name $shut {
      set box [[$block findInst $name] getBBox]
      lappend hits [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    }

    # with no pin shut in, the spares that the route's last violations touch
    if {[llength $shut] == 0 && [file exists $route_report]} {
      set hits [spare_violations $route_report $cells]
    }

    # with the ties in place, a way into every output
    if {[llength $hits] == 0} {
      foreach obstruction $reserved {
        odb::dbObstruction_destroy $obstruction
      }
      set reserved {}
      set failing [outputs_shut_in $cells $reports/spare_access_$round.rpt]
      foreach name $failing {
        lappend shut $name
        set box [[$block findInst $name] getBBox]
        lappend hits [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
      }
    }
    if {[llength $hits] == 0 && [info exists route_error] && $route_error ne ""} {
      error "spare: the ties' routes failed: $route_error"
    }
  }
  puts "spare: round $round, [llength $cells] cells, [llength $removed] fillers removed, [llength $shut] spares\
    with a pin shut in, [llength $hits] spares failing"
  if {[llength $hits] == 0} {
    trial_keep
    break
  }
  foreach name [expr {[info exists ties] ? $ties : {}}] {
    odb::dbNet_destroy [$block findNet $name]
  }
  foreach obstruction [expr {[info exists reserved] ? $reserved : {}}] {
    odb::dbObstruction_destroy $obstruction
  }
  unset -nocomplain ties reserved
  trial_undo
  set fillers $saved_fillers
  set file [open $exclude a]
  foreach hit $hits {
    lassign $hit x1 y1 x2 y2 name
    puts $file [format "%.3f %.3f %.3f %.3f %s round %d" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $name $round]
    regexp {^spare_([^_]+(?:_[0-9]+)?)_} $name -> group
    lappend moved_groups $group
  }
  close $file
  if {$round == 6} {
    error "spare: spares still failing after $round rounds"
  }
  unset -nocomplain route_error
}
set file [open $reports/spare_checked.txt w]
puts $file "rounds $round"
puts $file "groups_moved [lsort -unique $moved_groups]"
close $file
puts "spare: groups that moved after a check: [lsort -unique $moved_groups]"

# the kept round's ties, the outputs' ways free again
report_layer_misses
foreach obstruction $reserved {
  odb::dbObstruction_destroy $obstruction
}
set file [open $plan]
set outputs [llength [lsearch -all [split [read $file] \n] {access *}]]
close $file
puts "spare: [llength $ties] ties kept, with a way into each of the $outputs spares' outputs"
if {[file size $route_report] > 0} {
  error "spare: the ties' routes break the router's rules, see $route_report"
}

# the ties' wires, for the join; the held nets' shapes stay out of the file
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
write_def $env(FLOW_DIR)/spare_1_route.def
