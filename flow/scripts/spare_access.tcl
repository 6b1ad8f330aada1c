# Spare cells: the router's way into every spare pin

# The tied inputs and the ties' outputs are entered by their own routed wires. The unloaded outputs are
# joined in pairs by trial nets, which the router must route in a scratch session where every wire of
# the layout is special. The router then keeps those wires in place and must find its way past them.
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
}
read_def $env(SPARE_REPORT_DEF)
source $env(SPARE_HOOKS)
source flow/scripts/spare_cells.tcl
set block [ord::get_db_block]
set reports $env(SPARE_REPORT_DIR)
file mkdir $reports

# collect the spares' signal pins, the unconnected ones by group
set pins {}
set open_pins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+|r[0-9]+_[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins $iterm
    if {[$iterm getNet] eq "NULL"} {
      dict lappend open_pins $group $iterm
    }
  }
}
puts "spare_access: [llength $pins] spare signal pins, [llength [concat {*}[dict values $open_pins]]] unconnected"
if {[llength $pins] == 0} {
  error "spare_access: no spare cells in $env(SPARE_REPORT_DEF)"
}

# name a pin as the router does
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# join the untried pins two by two within each group, three where one is left over
proc join_pins {untried} {
  set nets {}
  set carry {}
  set count 0
  foreach group [lsort [dict keys $untried]] {
    set group_pins [concat $carry [dict get $untried $group]]
    set carry {}
    if {[llength $group_pins] < 2} {
      set carry $group_pins
      continue
    }
    for {set k 0} {$k < [llength $group_pins]} {incr k 2} {
      set members [lrange $group_pins $k [expr {$k + 1}]]
      if {[llength $members] == 1} {
        [lindex $members 0] connect [lindex $nets end]
        continue
      }
      set net [odb::dbNet_create $::block spare_access_[incr count]]
      $net setSigType SIGNAL
      foreach iterm $members {
        $iterm connect $net
      }
      lappend nets $net
    }
  }
  if {[llength $carry] > 0} {
    if {[llength $nets] == 0} {
      error "spare_access: a lone unconnected pin [pin_name [lindex $carry 0]] cannot be tried"
    }
    [lindex $carry 0] connect [lindex $nets end]
  }
  return $nets
}
set trial_nets [join_pins $open_pins]

# count the access points of every spare pin in its cell's pattern
if {[catch {pin_access} access_error]} {
  puts "spare_access: pin access stopped: $access_error"
}
set access_points [dict create]
foreach iterm $pins {
  dict set access_points [pin_name $iterm] [llength [$iterm getAccessPoints]]
}

# tell which tied pins their own net's wire reaches
set wired [dict create]
foreach iterm $pins {
  set net [$iterm getNet]
  if {$net eq "NULL" || [string match spare_access_* [$net getName]]} {
    continue
  }
  if {[wire_reaches $net $iterm]} {
    dict set wired [pin_name $iterm] 1
  }
}
puts "spare_access: [dict size $wired] tied pins reached by their own wire"

# turn a net's routed wire into special wiring of the same shapes
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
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
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  odb::dbWire_destroy $wire
  $net setSpecial
}

# hold every wire of the layout, the ties' too, and drop the nets that have none
set held 0
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match spare_access_* [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  hold_net $net
  incr held
}
puts "spare_access: $held nets held, $dropped without wire dropped"

# route the trial nets; a pin without access stops the route, and the router names at most 21 of them, so
# those are taken out and the rest tried again until none is left
set shut_in {}
set drc_report $reports/spare_report_access_drc.rpt
file delete -force $drc_report
for {set round 1} {1} {incr round} {
  set names [lmap net $trial_nets {$net getName}]
  keep_nets_on_layers $names Metal2-Metal4
  global_route -allow_congestion
  unset -nocomplain route_error
  lassign [route_naming_shut_pins $drc_report 1] found left route_error
  set left [expr {$left ne "" ? $left : [llength $found]}]
  puts "spare_access: round $round, [llength $trial_nets] trial nets, $left pins without access, [llength $found] named"
  if {[llength $found] == 0} {
    if {$route_error ne ""} {
      error "spare_access: the trial route failed: $route_error"
    }
    break
  }
  set fresh [lmap name $found {expr {$name in $shut_in ? [continue] : $name}}]
  if {[llength $fresh] == 0} {
    error "spare_access: the router names only pins already taken out: $found"
  }
  lappend shut_in {*}$fresh
  set untried [dict create]
  foreach group [dict keys $open_pins] {
    foreach iterm [dict get $open_pins $group] {
      if {[pin_name $iterm] ni $shut_in} {
        dict lappend untried $group $iterm
      }
    }
  }
  foreach net $trial_nets {
    odb::dbNet_destroy $net
  }
  set trial_nets [join_pins $untried]
}

# tell which trial pins the route reached with its wire; the router names a walled-in pin and may still
# leave it open
set routed [dict create]
foreach net $trial_nets {
  foreach iterm [$net getITerms] {
    if {[pin_name $iterm] ni $shut_in && [wire_reaches $net $iterm]} {
      dict set routed [pin_name $iterm] 1
    }
  }
}
puts "spare_access: [dict size $routed] unconnected pins entered by the trial route"

# find the trial pins that the route entered only with a rule violation beside them
set dbu [$block getDefUnits]
set violations 0
set broken [dict create]
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set text [read $file]
  close $file
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    incr violations
    foreach source $sources {
      if {![regexp {^net:(spare_access_[0-9]+)$} $source -> net_name]} {
        continue
      }
      foreach iterm [[$block findNet $net_name] getITerms] {
        set pin [$iterm getBBox]
        set near [expr {0.5 * $dbu}]
        if {[$pin xMin] - $near <= $x2 * $dbu && [$pin xMax] + $near >= $x1 * $dbu
            && [$pin yMin] - $near <= $y2 * $dbu && [$pin yMax] + $near >= $y1 * $dbu} {
          dict set broken [pin_name $iterm] 1
        }
      }
    }
  }
}
puts "spare_access: $violations rule violations left, [dict size $broken] pins entered only beside one"

# one line a pin
set file [open $reports/spare_report_access.tsv w]
puts $file "pin\tmaster\tdirection\tnet\taccess_points\tproof\taccessible"
set missing {}
foreach iterm $pins {
  set name [pin_name $iterm]
  set net [expr {[dict exists $wired $name] ? [[$iterm getNet] getName] : "-"}]
  if {[dict exists $wired $name]} {
    set proof tie_wire
  } elseif {[dict exists $broken $name]} {
    set proof trial_route_violation
  } elseif {[dict exists $routed $name]} {
    set proof trial_route
  } elseif {$name in $shut_in} {
    set proof no_access_point
  } else {
    set proof not_reached
  }
  set accessible [expr {$proof in {tie_wire trial_route} ? "yes" : "no"}]
  if {$accessible eq "no"} {
    lappend missing $name
  }
  puts $file [join [list $name [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getIoType] $net \
    [dict get $access_points $name] $proof $accessible] \t]
}
close $file
puts "spare_access: [llength $missing] pins without access[expr {[llength $missing] ? ": [join $missing { }]" : ""}]"
