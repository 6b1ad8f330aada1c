# Release 2.0 layout settings, over those of flow/config.mk
# Each setting here changes one of release 1.0's for the reason given with it. The run record Area recovery
# gives the figures behind each, and the attempts that were not taken.

# signal pins where release 1.0 and 1.1 have them
# The pin placer follows the netlist, and on the patched netlist it moved 446 of the 471 signal pins.
export PINS_FROM = $(BUILD)/flow/1_floorplan.def

# neighbouring SRAM pins share a tie cell, eight at most
# Release 1.0 gives each of the 2,025 constant SRAM pins a tie cell of its own. Sharing them was tried on
# release 1.0 and lost its 1,693 cells to hold buffers on scan links, which the order below avoids.
export MACRO_TIE_FANOUT = 8

# scan chains ordered again by their clock leaves once the tree is built, each leaf's flops together
# On release 1.1, 1,327 of the 2,324 hold cells sat on scan links whose flops the stitch step had chained
# across branches of the tree. Ordered by the whole tree, the links took twice the wire on the flops'
# outputs and 1 mW more at full load; by the leaf alone they take 1.4 times the wire.
export SCAN_ORDER_BY_TREE = 1

# a second set of TopMetal1 straps, as wide as the core's, midway between them
# The static drop of the layout without them (run 13 of the run record Area recovery) peaks in the west engine
# field at 0.871%, and is already 5 to 7 mV beside the supply pins. The north-south TopMetal1 straps, 3 um of each
# net every 50 um, carry the supply with 2.4 times the sheet resistance of the east-west TopMetal2 straps. The
# inner straps double that path and join the grid through the Metal5 straps alone, so TopMetal2 and its vias,
# which the footprint keeps, stay as they are; with them the drop is 0.799% (run 15).
export PDN_TM1_INNER_WIDTH = 3.0
