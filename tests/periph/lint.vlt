`verilator_config
// The package serves every unit, so each one leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*/its_pkg.sv"
// Port A of the two-port macro only writes, so its read data stays open.
lint_off -rule PINCONNECTEMPTY -file "*/its_sram_2p_256x32.sv"
// The wrappers' assertions use the reset as their disable condition.
lint_off -rule SYNCASYNCNET -file "*/its_sram_*.sv"
// The kit's models are taken as they are.
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
