# ECO synthesis

# Run the release synthesis unchanged, so that the flat netlist is written exactly as for the release.
source tools/synth.tcl

# write the kept modules as modules of their own, for the placement of the ECO's new cells
write_netlist $out_dir/its_scrubber.hier.v
