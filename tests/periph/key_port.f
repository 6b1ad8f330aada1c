rtl/its_key_port.sv
tests/periph/tb_key_port.sv
