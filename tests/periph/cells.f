rtl/its_clock_gate.sv
rtl/its_sync.sv
rtl/its_reset_sync.sv
tests/periph/tb_cells.sv
