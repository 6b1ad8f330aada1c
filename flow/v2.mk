# Release 2.0 layout settings, over those of flow/config.mk
# Each setting here changes one of release 1.0's, for the reason given with it; the run record Area recovery
# gives the figures behind each.

# balanced trees on the reset and scan-enable nets, held from the placer's buffering until the stitch step
# builds them
# The placer's inverter at the root of the scan enable (22,829 sinks) hid it from the stitch step, so repair
# strung 4,298 buffers on it, 21 deep, where a tree of eight sinks a buffer needs 3,274.
export FANOUT_TREE_IN_PLACEMENT = 0
export FANOUT_TREE_DRIVERS = u_clk_reset_sync.release_stage* u_scan_guard.u_core_scan_cell

# scan chains ordered again by clock arrival once the tree is built
# On release 1.1, 1,327 of the 2,324 hold buffers sat on scan links, each where the next flop's clock came
# 50 to 190 ps after the last one's; in bands of 40 ps, latest first, no link waits for a later clock by more.
export SCAN_CLOCK_BAND = 0.04

# neighbouring SRAM pins share a tie cell, eight at most
# Release 1.0 gives each of the 2,025 constant SRAM pins a tie cell of its own. Sharing them was tried on
# release 1.0 and lost its 1,693 cells to hold buffers, which the changed placement brought onto scan links;
# ordered by clock arrival, those links need none.
export MACRO_TIE_FANOUT = 8

# timed placement and the repairs give the slack beyond their target for area
# On release 1.1 setup repair left 17,191 buffers, of which the nets' fanout needs under half; the repair at
# placement ended 0.53 ns past its target, having sized and buffered paths that met.
export AREA_RECOVERY = 1
