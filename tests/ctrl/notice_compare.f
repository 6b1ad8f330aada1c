rtl/its_pkg.sv
rtl/its_notice_in.sv
rtl/its_inflight.sv
tests/ctrl/tb_notice_compare.sv
