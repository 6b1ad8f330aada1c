# ECO synthesis

# synthesis of patched RTL: OUT_DIR, then the RTL files; writes the release's files and a hierarchical netlist
SYNTH_ECO_RUN = $(SYNTH) tools/synth_eco.tcl
