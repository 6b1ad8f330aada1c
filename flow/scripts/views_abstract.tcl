# Abstract and netlist

source flow/scripts/views_load.tcl

# The obstructions follow the shapes on each layer, and the fuse bank's keep-out is an obstruction of the
# layout itself on every metal, so it comes along.
write_abstract_lef $views/$env(DESIGN_NAME).lef

# scan-inserted netlist without the fillers
write_verilog -remove_cells $env(FILL_CELLS) $views/$env(DESIGN_NAME).v
