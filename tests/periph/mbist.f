rtl/its_pkg.sv
rtl/its_clock_gate.sv
rtl/its_sync.sv
rtl/its_reset_sync.sv
rtl/its_sram_2p_256x32.sv
rtl/its_sram_1p_256x64.sv
rtl/its_sram_1p_512x32.sv
rtl/its_sram_1p_64x64.sv
rtl/its_tap.sv
rtl/its_mbist.sv
tests/periph/tb_mbist.sv
