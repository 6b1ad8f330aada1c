# Spare cells: the plan, its cells and its ties

# fillers by row, to find those that a spare covers
proc index_fillers {} {
  set ::fillers [dict create]
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend ::fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
    }
  }
}

# plan the groups on the release's DEF, away from the boxes that failed a check
proc plan_groups {plan exclude} {
  set command [list python3 scripts/spare_plan.py --def $::env(SPARE_BASE_DEF) \
    --liberty $::env(TYP_LIB_FILES) --mix {*}$::env(SPARE_MIX) --held {*}$::env(SPARE_HELD) \
    --tie-low $::env(SPARE_TIE_LOW) --tie-high $::env(SPARE_TIE_HIGH) --tie-fanout $::env(SPARE_TIE_FANOUT) \
    --pitch $::env(SPARE_PITCH) --reach $::env(SPARE_REACH) --site-reach {*}$::env(SPARE_SITE_REACH) \
    --apart $::env(SPARE_APART) --fences {*}$::env(SPARE_FENCES) \
    --exclude $exclude --out $plan]
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF)] {
    lappend command --lef $lef
  }
  foreach macro $::env(MACRO_NAMES) {
    lappend command --lef $::env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
  }
  exec {*}$command >@ stdout 2>@ stderr
}

# the plan's cells in place of the fillers under them
proc place_plan {plan} {
  set block $::block
  set dbu $::dbu
  set cells {}
  set removed {}
  set file [open $plan]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[lindex $line 0] ne "cell"} {
      continue
    }
    lassign $line kind group zone gx gy sx sy name master_name x y orient
    set master [$::db findMaster $master_name]
    set lx [expr {round($x * $dbu)}]
    set ly [expr {round($y * $dbu)}]
    set ux [expr {$lx + [$master getWidth]}]
    set kept {}
    foreach filler [dict get $::fillers $ly] {
      lassign $filler fx1 fx2 fname
      if {$fx1 < $ux && $fx2 > $lx} {
        set inst [$block findInst $fname]
        if {$inst ne "NULL"} {
          odb::dbInst_destroy $inst
          lappend removed $fname
        }
      } else {
        lappend kept $filler
      }
    }
    dict set ::fillers $ly $kept
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "spare: could not add $name"
    }
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $lx $ly
    $inst setPlacementStatus FIRM
    if {$zone ne "grid"} {
      [$block findGroup $zone] addInst $inst
    }
    lappend cells $inst
  }
  return [list $cells $removed]
}

# the tie nets of the plan
proc connect_ties {plan} {
  set nets {}
  set file [open $plan]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "tie"} {
      continue
    }
    set net [$::block findNet [lindex $line 2]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block [lindex $line 2]]
    }
    $net setSigType SIGNAL
    [[$::block findInst [lindex $line 3]] findITerm [lindex $line 4]] connect $net
    foreach load [lrange $line 5 end] {
      lassign [split $load /] inst_name pin
      [[$::block findInst $inst_name] findITerm $pin] connect $net
    }
    lappend nets $net
  }
  close $file
  return $nets
}

# violations of the router's check that touch a spare, as boxes
proc spare_violations {report cells} {
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set hits {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    set x1 [expr {round($x1 * $::dbu)}]
    set y1 [expr {round($y1 * $::dbu)}]
    set x2 [expr {round($x2 * $::dbu)}]
    set y2 [expr {round($y2 * $::dbu)}]
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2 name
      if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
        lappend hits $box
      }
    }
  }
  close $file
  return [lsort -unique $hits]
}

# whether a net's wire reaches a pin: a Metal1 shape or the Metal1 of a via on the pin
proc wire_reaches {net iterm} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set pin [$iterm getBBox]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [$net getWire]
  set reached 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getName] eq "Metal1" && [$shape xMin] <= [$pin xMax] && [$shape xMax] >= [$pin xMin]
        && [$shape yMin] <= [$pin yMax] && [$shape yMax] >= [$pin yMin]} {
      set reached 1
      break
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  return $reached
}
