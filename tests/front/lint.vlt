`verilator_config
// The package serves every unit, so each one leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*/its_pkg.sv"
// The kit's memory and cell models are read as they are shipped.
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_stdcell/verilog/*"
// Assertions read the reset in their disable clause.
lint_off -rule SYNCASYNCNET
// The two-port wrapper leaves port A's output open.
lint_off -rule PINCONNECTEMPTY -file "*/its_sram_2p_256x32.sv"
// Scan inputs reach the chains only after stitching.
lint_off -rule UNUSEDSIGNAL -file "*/its_scrubber.sv" -match "*scan_in*"
// A rewalk queue word holds a 26-bit node id in a 32-bit macro word.
lint_off -rule UNUSEDSIGNAL -file "*/its_rewalk_queue.sv" -match "*ram_read_data*"
