rtl/its_pkg.sv
rtl/its_sync.sv
rtl/its_reset_sync.sv
rtl/its_reg_bridge.sv
rtl/its_regs.sv
tests/periph/tb_regs.sv
