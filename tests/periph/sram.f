rtl/its_pkg.sv
rtl/its_sram_2p_256x32.sv
rtl/its_sram_1p_256x64.sv
rtl/its_sram_1p_512x32.sv
rtl/its_sram_1p_64x64.sv
tests/periph/tb_sram.sv
