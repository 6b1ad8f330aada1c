`verilator_config
// The package serves every unit, so each one leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*/its_pkg.sv"
// The kit's memory models are read as they are shipped.
lint_off -file "*/sg13g2_sram/verilog/*"
// The cell model is a latch on purpose.
lint_off -rule LATCH -file "*/sg13g2_slgcp_1.sv"
// Assertions read the reset in their disable clause.
lint_off -rule SYNCASYNCNET
// The two-port wrapper leaves port A's output open.
lint_off -rule PINCONNECTEMPTY -file "*/its_sram_2p_256x32.sv"
// Scan inputs reach the chains only after stitching.
lint_off -rule UNUSEDSIGNAL -file "*/its_scrubber.sv" -match "*scan_in*"
