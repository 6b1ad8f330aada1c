# Fillers without decap cells

set previous_stage 10_eco
source flow/scripts/load.tcl

# turn the decap cells that the routed repair's own fill put in into fillers of the same width
# Decap cells break the Metal1 spacing rule M1.b. They carry only supply pins, so the wiring stays. A decap_8
# spans seven sites, which takes a fill_4, a fill_2 and a fill_1.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_decap_* $master]} continue
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set name [$inst getName]
  $inst swapMaster [$db findMaster sg13g2_fill_4]
  if {$master eq "sg13g2_decap_8"} {
    set x [expr {$x + [[$db findMaster sg13g2_fill_4] getWidth]}]
    foreach filler {sg13g2_fill_2 sg13g2_fill_1} {
      set piece [odb::dbInst_create $block [$db findMaster $filler] ${name}_$filler]
      $piece setOrient $orient
      $piece setLocation $x $y
      $piece setPlacementStatus PLACED
      set x [expr {$x + [[$db findMaster $filler] getWidth]}]
    }
  }
  incr swapped
}
puts "fill: $swapped decap cells turned into fillers"
global_connect
check_placement

# checkpoint
write_db $env(FLOW_DIR)/11_fill.odb
write_def $env(FLOW_DIR)/11_fill.def
