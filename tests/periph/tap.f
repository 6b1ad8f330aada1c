rtl/its_pkg.sv
rtl/its_sync.sv
rtl/its_tap.sv
tests/periph/tb_tap.sv
