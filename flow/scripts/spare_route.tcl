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
  begin_trial
  lassign [place_plan $plan] cells removed

  # the placed spares against the release, before any tie is routed
  set check $reports/spare_check_$round.rpt
  detailed_route -check_only -output_drc $check -verbose 0
  set hits [spare_violations $check $cells]
  set shut {}

  # then the ties on Metal2, with Metal1 into the pins; a pin that the router cannot enter fails its spare
  if {[llength $hits] == 0} {
    set ties [lmap net [connect_ties $plan] {$net getName}]
    set_net_routing -layers Metal2 $ties
    global_route -allow_congestion
    set route_report $reports/spare_route_drc_$round.rpt
    tee -variable route_log {catch {detailed_route -output_drc $route_report -verbose 1} route_error}
    foreach {line name} [regexp -all -inline {No access point for ([^/ ]+)/} $route_log] {
      lappend shut $name
    }
    set shut [lsort -unique $shut]
    foreach name $shut {
      set box [[$block findInst $name] getBBox]
      lappend hits [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    }
    if {[file exists $route_report]} {
      set hits [concat $hits [spare_violations $route_report $cells]]
    }
    if {[llength $hits] == 0 && [info exists route_error] && $route_error ne ""} {
      error "spare: the ties' routes failed: $route_error"
    }
  }
  puts "spare: round $round, [llength $cells] cells, [llength $removed] fillers removed, [llength $shut] spares\
    with a pin shut in, [llength $hits] spares failing"
  if {[llength $hits] == 0} {
    end_trial -keep
    break
  }
  foreach name [expr {[info exists ties] ? $ties : {}}] {
    odb::dbNet_destroy [$block findNet $name]
  }
  unset -nocomplain ties
  end_trial -undo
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
  unset -nocomplain route_error route_log
}
set file [open $reports/spare_checked.txt w]
puts $file "rounds $round"
puts $file "groups_moved [lsort -unique $moved_groups]"
close $file
puts "spare: groups that moved after a check: [lsort -unique $moved_groups]"

# the kept round's ties
report_net_routing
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
