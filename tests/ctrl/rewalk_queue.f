rtl/its_pkg.sv
rtl/its_sram_1p_512x32.sv
rtl/its_rewalk_queue.sv
tests/ctrl/tb_rewalk_queue.sv
