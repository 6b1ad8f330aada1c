rtl/its_pkg.sv
rtl/its_mac_engine.sv
tests/mac/its_clock_gate.sv
tests/mac/tb_mac_engine.sv
