`verilator_config
// The package serves every unit, so each one leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*/its_pkg.sv"
// The kit's memory models are read as they are shipped.
lint_off -file "*/sg13g2_sram/verilog/*"
// Assertions read the reset in their disable clause.
lint_off -rule SYNCASYNCNET
// A queue word holds a node number in its low 26 bits.
lint_off -rule UNUSEDSIGNAL -file "*/its_rewalk_queue.sv" -match "*ram_read_data*"
// The clock gate cell model is a latch on purpose.
lint_off -rule LATCH -file "*/sg13g2_slgcp_1.sv"
