# Global placement

set previous_stage 3_scan
source flow/scripts/load.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# give every tied pin a tie cell of its own
# Synthesis ties each module's constant pins to one cell, above all the reset pins of the 13,000 registers
# without a reset, and timed placement strung 2,400 buffers and inverters on those nets. A tie beside each
# pin needs none, and repair then lets neighbours share one.
repair_tie_fanout

# share tie cells among neighbouring macro pins, where MACRO_TIE_FANOUT is set
# The repair above gives each of the SRAMs' 2,025 constant pins a tie of its own, and later repairs split any
# shared tie again. Pins next to each other on one edge of a macro share one, up to the library's fanout
# limit, and the shared nets are kept from repair.
if {$env(MACRO_TIE_FANOUT) ne ""} {
  set shared 0
  set shared_nets {}
  set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set box [$inst getBBox]
    set groups [dict create]

    # sort the tied pins by tie kind and nearest edge
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list [list W [expr {$x - [$box xMin]}] $y] [list E [expr {[$box xMax] - $x}] $y] \
        [list S [expr {$y - [$box yMin]}] $x] [list N [expr {[$box yMax] - $y}] $x]]
      lassign [lindex [lsort -integer -index 1 $edges] 0] edge distance position
      dict lappend groups "[[$driver getMaster] getName] $edge" [list $position $iterm $driver $net]
    }

    # keep the first tie of each run of neighbours
    dict for {key pins} $groups {
      set count 0
      foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry position iterm driver net
        if {$count % $env(MACRO_TIE_FANOUT) == 0} {
          set kept $net
          lappend shared_nets $net
        } else {
          $iterm disconnect
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
          $iterm connect $kept
          incr shared
        }
        incr count
      }
    }
  }
  foreach net $shared_nets { $net setDoNotTouch 1 }
  puts "global: $shared macro pins share [llength $shared_nets] tie cells"
}

# keep the nets that the stitch step gives balanced trees out of the placer's buffering
# The timing-driven placer buffers and sizes the netlist as it spreads it. On a net that the stitch step then
# gives a balanced tree it leaves inverters at the root, under which the stitch step's search for buffers
# finds no large net, so that net keeps the placer's and the repairs' buffers in series instead of a tree.
# With FANOUT_TREE_IN_PLACEMENT at 1 the placer buffers every net, as release 1.0 does; at 0 it leaves these
# nets alone.
if {!$env(FANOUT_TREE_IN_PLACEMENT)} {
  source flow/scripts/fanout_cone.tcl
  set heads [fanout_tree_heads [ord::get_db_block] $env(FANOUT_TREE_MIN) $env(FANOUT_TREE_DRIVERS)]
  set held_nets {}
  foreach net $heads {
    lappend held_nets $net
    foreach name $cone_nets($net) { lappend held_nets [[ord::get_db_block] findNet $name] }
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  puts "global: [llength $held_nets] nets of [llength $heads] large cones held from the placer's buffering"
}

# give the slack beyond the target for area, where AREA_RECOVERY is set
if {$env(AREA_RECOVERY)} {
  source $env(AREA_RECOVERY_HOOK)
}

# timing driven, pins and macros fixed
if {$env(GPL_TIMING_DRIVEN) && $env(GPL_KEEP_RESIZE_BELOW_OVERFLOW) ne ""} {
  global_placement -timing_driven -density $env(PLACE_DENSITY) -keep_resize_below_overflow $env(GPL_KEEP_RESIZE_BELOW_OVERFLOW)
} elseif {$env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $env(PLACE_DENSITY)
} else {
  global_placement -density $env(PLACE_DENSITY)
}

# the held nets go back to the stitch step free
if {!$env(FANOUT_TREE_IN_PLACEMENT)} {
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# checkpoint
write_db $env(FLOW_DIR)/4_global.odb
write_def $env(FLOW_DIR)/4_global.def
